# PROJECT CHECKS
# Each NAME-fails target passes only when NAME fails on a damaged copy, for the reason that the damage
# should give.

include tools/sim.mk

CHECKS_DIR ?= $(BUILD)/checks
CHECK_TIMER ?= $(PNR_EXE)
CHECK_DEF ?= $(PLACED_DEF)
SCAN_REPORT ?= $(LAYOUT_REPORTS)/scan_chains.txt
SRAM_MODEL = tb/models/fakeram_256x64.sv
CHECKS_MAKE = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))

OWN_CHECKS += scan-shift scan-shift-fails reset-known reset-known-fails vt-mix vt-mix-fails clock-tree \
	clock-tree-fails clock-tree-corners clock-tree-corners-fails

.PHONY: scan-shift scan-shift-fails reset-known reset-known-rtl reset-known-netlist reset-known-fails vt-mix \
	vt-mix-fails clock-latency clock-tree clock-tree-corners clock-tree-fails \
	clock-tree-corners-fails

# CELL MODELS
# The kit has simulation models of its RVT cells only. The L and SL cells have the same functions, so
# their models are the RVT ones renamed.
CELL_MODEL_DIR = $(FLOW_HOME)/platforms/asap7/verilog/stdcell
CELL_MODELS = $(CHECKS_DIR)/cells/L.v $(CHECKS_DIR)/cells/SL.v

$(CHECKS_DIR)/cells/%.v:
	mkdir -p $(@D)
	test -n "$(wildcard $(CELL_MODEL_DIR)/asap7sc7p5t_*.v)"
	sed -E 's/_ASAP7_75t_R\b/_ASAP7_75t_$*/g' $(CELL_MODEL_DIR)/asap7sc7p5t_*.v $(CELL_MODEL_DIR)/empty.v > $@

# SCAN SHIFT
# The layout netlist comes from CHECK_DEF, the placed DEF unless given (the routed one once it exists),
# and the chain lengths from the scan report of the same layout.
SCAN_DIR ?= $(CHECKS_DIR)/scan

scan-shift: $(CELL_MODELS)
	@test -f $(CHECK_DEF) && test -f $(SCAN_REPORT) \
		|| { echo "FAIL scan shift: no $(CHECK_DEF) or $(SCAN_REPORT)"; exit 1; }
	mkdir -p $(SCAN_DIR)
	CHECK_LEFS='$(LAYOUT_LEFS)' CHECK_DEF=$(CHECK_DEF) CHECK_NETLIST=$(SCAN_DIR)/layout.v \
		$(CHECK_TIMER) -exit -no_init scripts/def_netlist.tcl > $(SCAN_DIR)/netlist.log 2>&1 \
		|| { tail -5 $(SCAN_DIR)/netlist.log; exit 1; }
	awk 'NF == 2 { count[$$1]++ } END { for (chain in count) print "+length" chain "=" count[chain] }' \
		$(SCAN_REPORT) > $(SCAN_DIR)/lengths.f
	printf '%s\n' $(CELL_MODELS) $(SRAM_MODEL) $(SCAN_DIR)/layout.v tb/scan/scan_shift_tb.sv > $(SCAN_DIR)/files.f
	$(call simulate,scan_shift_tb,$(SCAN_DIR)/files.f $(SCAN_DIR)/lengths.f,$(SCAN_DIR)/sim.log)

# Flops at the same place in chains 0 and 1 trade scan inputs, which keeps every length.
scan-shift-fails: $(CELL_MODELS)
	mkdir -p $(CHECKS_DIR)/scan_swapped
	python3 scripts/swap_scan_links.py --def $(CHECK_DEF) --scan-report $(SCAN_REPORT) \
		--out $(CHECKS_DIR)/scan_swapped/layout.def
	$(CHECKS_MAKE) scan-shift CHECK_DEF=$(CHECKS_DIR)/scan_swapped/layout.def \
		SCAN_DIR=$(CHECKS_DIR)/scan_swapped > $(CHECKS_DIR)/scan_swapped/check.log 2>&1; \
		status=$$?; grep '^FAIL' $(CHECKS_DIR)/scan_swapped/check.log; \
		test $$status -ne 0 && grep -q '^FAIL scan shift: chain [01] ' $(CHECKS_DIR)/scan_swapped/check.log

# RESET IN FOUR STATES
# Words: design name, sources.
define reset_known
	mkdir -p $(CHECKS_DIR)/reset_$(1)
	printf '%s\n' $(CELL_MODELS) $(SRAM_MODEL) $(2) tests/reset_known_tb.sv +design=$(1) \
		> $(CHECKS_DIR)/reset_$(1)/files.f
	$(call simulate,reset_known_tb,$(CHECKS_DIR)/reset_$(1)/files.f,$(CHECKS_DIR)/reset_$(1)/sim.log)
endef

reset-known: reset-known-rtl reset-known-netlist

reset-known-rtl: $(CELL_MODELS)
	$(call reset_known,rtl,$(RTL))

RESET_NETLIST ?= $(SYNTH_NETLIST)

reset-known-netlist: $(CELL_MODELS) $(RESET_NETLIST)
	$(call reset_known,netlist,$(RESET_NETLIST))

# The res_valid register loses its reset term in a copy of the RTL. Its stamps stay apart, so that the
# damaged file list never stands for the real one.
RESET_BAD_DIR ?= $(CHECKS_DIR)/reset_damaged

reset-known-fails: $(CELL_MODELS)
	mkdir -p $(RESET_BAD_DIR)
	sed 's/res_valid <= !reset_seen && (/res_valid <= (/' rtl/subband_pass.sv > $(RESET_BAD_DIR)/subband_pass.sv
	grep -q 'res_valid <= (res_strobe' $(RESET_BAD_DIR)/subband_pass.sv
	$(CHECKS_MAKE) reset-known-rtl CHECKS_DIR=$(RESET_BAD_DIR) STAMP_DIR=$(RESET_BAD_DIR)/stamps \
		RTL="$(patsubst rtl/subband_pass.sv,$(RESET_BAD_DIR)/subband_pass.sv,$(RTL))" \
		> $(RESET_BAD_DIR)/check.log 2>&1; \
		status=$$?; grep 'FAIL' $(RESET_BAD_DIR)/check.log; \
		test $$status -ne 0 && grep -q 'FAIL reset (rtl): .* res_valid' $(RESET_BAD_DIR)/check.log

# VT MIX
VT_MAX_PERCENT = 28

vt-mix:
	python3 scripts/check_vt_mix.py --def $(CHECK_DEF) --max-percent $(VT_MAX_PERCENT)

vt-mix-fails:
	mkdir -p $(CHECKS_DIR)/vt_damaged
	sed -E '/^COMPONENTS/,/^END COMPONENTS/s/_ASAP7_75t_L /_ASAP7_75t_SL /' $(CHECK_DEF) \
		> $(CHECKS_DIR)/vt_damaged/layout.def
	python3 scripts/check_vt_mix.py --def $(CHECKS_DIR)/vt_damaged/layout.def --max-percent $(VT_MAX_PERCENT) \
		> $(CHECKS_DIR)/vt_damaged/check.log; \
		status=$$?; cat $(CHECKS_DIR)/vt_damaged/check.log; \
		test $$status -ne 0 && grep -q '^FAIL Vt mix: [0-9]* SLVT' $(CHECKS_DIR)/vt_damaged/check.log

# CLOCK TREE
# Timed on the routed DEF with the sign-off run's SPEF and the libraries of one corner (CLOCK_CORNER). Before
# routing, give CLOCK_DEF the clock tree stage's DEF and an empty CLOCK_SPEF, and the wires are estimated.
# The insertion limit holds at the slow corner only, and the skew limit at every corner.
CLOCK_DEF ?= $(BUILD)/layout/final.def
CLOCK_SDC ?= constraints/func.sdc
CLOCK_CORNER ?= SS
CLOCK_CORNERS ?= SS TT FF
CLOCK_PARASITICS ?= $(BUILD)/signoff/elmvale_csi/parasitics
CLOCK_SPEF ?= $(CLOCK_PARASITICS)/$(CLOCK_CORNER).spef
CLOCK_DIR ?= $(CHECKS_DIR)/clock
CLOCK_LIBS = $(subst _SS_,_$(CLOCK_CORNER)_,$(LIBERTY) $(LIBERTY_DIR)/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz)
CLOCK_PERIOD_PS ?=
INSERTION_CORNER = SS
INSERTION_LIMIT_PS = 350
SKEW_LIMIT_PS = 30

clock_limits = $(if $(filter $(INSERTION_CORNER),$(CLOCK_CORNER)),--max-insertion-ps $(INSERTION_LIMIT_PS)) \
	--max-skew-ps $(SKEW_LIMIT_PS) $(if $(CLOCK_PERIOD_PS),--period-ps $(CLOCK_PERIOD_PS))

clock-latency:
	@test -f $(CLOCK_DEF) || { echo "FAIL clock tree: no $(CLOCK_DEF)"; exit 1; }
	@test -z "$(CLOCK_SPEF)" || test -f $(CLOCK_SPEF) || { echo "FAIL clock tree: no $(CLOCK_SPEF)"; exit 1; }
	@for file in $(CLOCK_SDC) $(CLOCK_LIBS); do \
		test -f $$file || { echo "FAIL clock tree: no $$file"; exit 1; }; \
	done
	mkdir -p $(CLOCK_DIR)
	CLOCK_LEFS='$(LAYOUT_LEFS)' CLOCK_LIBS='$(CLOCK_LIBS)' CLOCK_DEF=$(CLOCK_DEF) CLOCK_SPEF=$(CLOCK_SPEF) \
		CLOCK_SDC=$(CLOCK_SDC) CLOCK_RC=flow/layer_rc.tcl PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
		CLOCK_REPORT=$(CLOCK_DIR)/latency.txt $(CHECK_TIMER) -exit -no_init scripts/clock_latency.tcl \
		> $(CLOCK_DIR)/timer.log 2>&1 || { tail -5 $(CLOCK_DIR)/timer.log; exit 1; }

clock-tree: clock-latency
	python3 scripts/check_clock_tree.py --report $(CLOCK_DIR)/latency.txt --corner $(CLOCK_CORNER) $(clock_limits)

# Each corner in a folder of its own under CLOCK_DIR.
clock-tree-corners:
	status=0; \
	for corner in $(CLOCK_CORNERS); do \
		$(CHECKS_MAKE) clock-tree CLOCK_CORNER=$$corner CLOCK_DIR=$(CLOCK_DIR)/$$corner || status=1; \
	done; \
	exit $$status

# Skew and insertion limits a tenth of a picosecond under the figures, a period other than the report's, and a
# report with one line cut short.
clock-tree-fails: clock-latency
	python3 scripts/check_clock_tree.py --report $(CLOCK_DIR)/latency.txt --corner $(CLOCK_CORNER) \
		--max-insertion-ps 1000000 --max-skew-ps 1000000 > $(CLOCK_DIR)/figures.log
	sed -nE 's/.* skew ([0-9.]+) ps .*/\1/p' $(CLOCK_DIR)/figures.log > $(CLOCK_DIR)/skew.txt
	sed -nE 's/.* insertion ([0-9.]+) ps .*/\1/p' $(CLOCK_DIR)/figures.log > $(CLOCK_DIR)/insertion.txt
	test -s $(CLOCK_DIR)/skew.txt && test -s $(CLOCK_DIR)/insertion.txt
	python3 scripts/check_clock_tree.py --report $(CLOCK_DIR)/latency.txt --corner $(CLOCK_CORNER) \
		--max-insertion-ps 1000000 --max-skew-ps $$(awk '{ print $$1 - 0.1 }' $(CLOCK_DIR)/skew.txt) \
		> $(CLOCK_DIR)/tightened.log; \
		status=$$?; head -1 $(CLOCK_DIR)/tightened.log; \
		test $$status -ne 0 && grep -q '^FAIL clock tree: insertion' $(CLOCK_DIR)/tightened.log
	python3 scripts/check_clock_tree.py --report $(CLOCK_DIR)/latency.txt --corner $(CLOCK_CORNER) \
		--max-insertion-ps $$(awk '{ print $$1 - 0.1 }' $(CLOCK_DIR)/insertion.txt) --max-skew-ps 1000000 \
		> $(CLOCK_DIR)/deep.log; \
		status=$$?; head -1 $(CLOCK_DIR)/deep.log; \
		test $$status -ne 0 && grep -q '^FAIL clock tree: insertion' $(CLOCK_DIR)/deep.log
	python3 scripts/check_clock_tree.py --report $(CLOCK_DIR)/latency.txt --max-skew-ps 1000000 \
		--period-ps $$(awk 'NR == 1 { print $$4 + 1 }' $(CLOCK_DIR)/latency.txt) > $(CLOCK_DIR)/period.log; \
		status=$$?; cat $(CLOCK_DIR)/period.log; \
		test $$status -ne 0 && grep -q '^FAIL clock tree: .* not at ' $(CLOCK_DIR)/period.log
	sed '2s/ [^ ]*$$//' $(CLOCK_DIR)/latency.txt > $(CLOCK_DIR)/damaged.txt
	python3 scripts/check_clock_tree.py --report $(CLOCK_DIR)/damaged.txt \
		--max-insertion-ps $(INSERTION_LIMIT_PS) --max-skew-ps $(SKEW_LIMIT_PS) | tee $(CLOCK_DIR)/damaged.log; \
		test $${PIPESTATUS[0]} -ne 0 && grep -q 'unparsed line' $(CLOCK_DIR)/damaged.log

clock-tree-corners-fails:
	status=0; \
	for corner in $(CLOCK_CORNERS); do \
		$(CHECKS_MAKE) clock-tree-fails CLOCK_CORNER=$$corner CLOCK_DIR=$(CLOCK_DIR)/$$corner || status=1; \
	done; \
	exit $$status

# SURVIVING MUTANTS
# The bench leaves two mutants of the sign-off draw alive. Each has to be proved to change no output: the block is
# compared with a copy in which the register's output is held, and only the named slice's lane pipeline
# and the rate search's unchecked stages may differ between the two.
MUTANT_DIR ?= $(CHECKS_DIR)/mutants
mutant_free = 'g_slice\[$(1)\]\.u_slice\.(?!local_valid$$|slot_valid$$|u_accumulator\.(load_wb|load_sb|wb_sum|wb_carry|sb_sum|sb_carry)$$|beta$$|threshold$$|threshold_nsb$$).*' \
	'u_rate_search\.(encode_select|rate_value|rate_cqi|result_rate|result_cqi)'

# Words: run name, register, held value, slice. MUTANT_DESIGN names a level's patched sources.
MUTANT_DESIGN ?= design.json

define prove_mutant
	python3 scripts/prove_mutant.py --work $(MUTANT_DIR)/$(1) --design $(MUTANT_DESIGN) --register '$(2)' --stuck $(3) \
		$(foreach pattern,$(call mutant_free,$(4)),--free $(pattern))
endef

.PHONY: mutant-proof mutant-proof-add-last mutant-proof-check-wb mutant-proof-fails

mutant-proof: mutant-proof-add-last mutant-proof-check-wb

mutant-proof-add-last:
	$(call prove_mutant,add_last_11,g_slice[11].u_slice.u_accumulator.add_last,1,11)

mutant-proof-check-wb:
	$(call prove_mutant,check_wb_9,g_slice[9].u_slice.u_accumulator.check_wb,1,9)

# add_last held at 0 in the CQI 15 slice stops that slice's wideband compare, which the bench catches.
mutant-proof-fails:
	mkdir -p $(MUTANT_DIR)
	$(call prove_mutant,control,g_slice[15].u_slice.u_accumulator.add_last,0,15) > $(MUTANT_DIR)/control.log; \
		status=$$?; cat $(MUTANT_DIR)/control.log; \
		test $$status -ne 0 && grep -q '^FAIL mutant proof: .* differs in cycle' $(MUTANT_DIR)/control.log

# SETUP SLACK BY PATH FAMILY
# At the slow corner on a routed DEF with its sign-off run's SPEF. Give a placed DEF and an empty FAMILY_SPEF,
# and the wires are estimated. Endpoints below FAMILY_THRESHOLD_PS are counted in each family.
FAMILY_DEF ?= $(BUILD)/layout/final.def
FAMILY_SPEF ?= $(BUILD)/signoff/elmvale_csi/parasitics/SS.spef
FAMILY_SDC ?= constraints/func.sdc
FAMILY_THRESHOLD_PS ?= 0
FAMILY_REPORT ?= $(CHECKS_DIR)/family/slack.txt
FAMILY_THREADS ?= 4

.PHONY: family-slack family-slack-fails

family-slack:
	@test -f $(FAMILY_DEF) || { echo "FAIL family slack: no $(FAMILY_DEF)"; exit 1; }
	@test -z "$(FAMILY_SPEF)" || test -f $(FAMILY_SPEF) || { echo "FAIL family slack: no $(FAMILY_SPEF)"; exit 1; }
	mkdir -p $(dir $(FAMILY_REPORT))
	rm -f $(FAMILY_REPORT)
	FAMILY_LEFS='$(LAYOUT_LEFS)' FAMILY_LIBS='$(CLOCK_LIBS)' FAMILY_DEF=$(FAMILY_DEF) FAMILY_SPEF=$(FAMILY_SPEF) \
		FAMILY_SDC=$(FAMILY_SDC) FAMILY_RC=flow/layer_rc.tcl PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
		FAMILY_THRESHOLD_PS=$(FAMILY_THRESHOLD_PS) FAMILY_REPORT=$(FAMILY_REPORT) \
		$(CHECK_TIMER) -threads $(FAMILY_THREADS) -exit -no_init scripts/family_slack.tcl \
		> $(basename $(FAMILY_REPORT)).log 2>&1 || { tail -5 $(basename $(FAMILY_REPORT)).log; exit 1; }
	grep -q '^total ' $(FAMILY_REPORT)
	cat $(FAMILY_REPORT)

# The rate product's registers renamed in a copy of the DEF, timed on estimated wires.
FAMILY_BAD_DIR ?= $(CHECKS_DIR)/family/damaged

family-slack-fails:
	mkdir -p $(FAMILY_BAD_DIR)
	sed 's/u_rate_search\.rate_value/u_rate_search.rate_worth/g' $(FAMILY_DEF) > $(FAMILY_BAD_DIR)/layout.def
	grep -q 'u_rate_search\.rate_worth' $(FAMILY_BAD_DIR)/layout.def
	$(CHECKS_MAKE) family-slack FAMILY_DEF=$(FAMILY_BAD_DIR)/layout.def FAMILY_SPEF= \
		FAMILY_REPORT=$(FAMILY_BAD_DIR)/slack.txt > $(FAMILY_BAD_DIR)/check.log 2>&1; \
		status=$$?; grep '^FAIL' $(FAMILY_BAD_DIR)/check.log; \
		test $$status -ne 0 && grep -q '^FAIL family slack: rate_product pattern .* matches no register' \
		$(FAMILY_BAD_DIR)/check.log
