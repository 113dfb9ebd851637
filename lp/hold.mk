# HOLD AT THE SRAM PINS
# Hold and setup at the SRAM input pins in the functional and shift modes, setup from rd_out, the clock lead of each
# macro over the registers that launch into its pins, and the hold cells of the repair (named hold<N>) in the whole
# layout and in the fan-in of the macro pins. A level is timed from its routed DEF (LEVEL_DEF) and the SPEF of each
# corner in its sign-off run's parasitics folder (LEVEL_PARASITICS), one corner a timer session. The same reports give
# the transition at each macro clk pin and the delay of the gate or buffer driving it.
HOLD_DIR ?= $(BUILD)/macro-hold/level
LEVEL_DEF ?=
LEVEL_PARASITICS ?=
HOLD_CORNERS ?= FF TT SS
HOLD_MODES = func shift
HOLD_MARGIN_PS ?= 0
HOLD_MACROS = 10
HOLD_CELL_PATTERN = hold*
HOLD_THREADS ?= 2
HOLD_LABEL ?= level
HOLD_REFERENCE ?=
HOLD_REFERENCE_LABEL ?= reference

# MACRO CLOCK SLEW
# The memory view gives its clk pin no max_transition, so the limit falls back to 227 ps, which is the view's
# default_max_transition and the top of the slew index of its clock power tables. The sign-off clock slew limit is
# reported at TT.
MACRO_SLEW_LIBERTY = $(LIBERTY_DIR)/fakeram_256x64.lib
MACRO_SLEW_PS ?=
CLOCK_SLEW_PS ?= 60
CLOCK_SLEW_CORNER ?= TT
HOLD_MAKE = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))

hold_libs = $(subst _SS_,_$(1)_,$(LIBERTY) $(LIBERTY_DIR)/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz)
hold_reports = $(foreach corner,$(HOLD_CORNERS),$(foreach mode,$(HOLD_MODES),$(HOLD_DIR)/$(corner)/$(mode).txt))
hold_inputs = $(LEVEL_DEF) $(foreach mode,$(HOLD_MODES),constraints/$(mode).sdc) \
	$(foreach corner,$(HOLD_CORNERS),$(LEVEL_PARASITICS)/$(corner).spef $(call hold_libs,$(corner)))

.PHONY: macro-hold macro-hold-inputs macro-hold-fails compact-macro-hold lp-macro-hold

macro-hold-inputs:
	@test -n "$(LEVEL_DEF)" && test -n "$(LEVEL_PARASITICS)" \
		|| { echo "FAIL macro pin hold: LEVEL_DEF and LEVEL_PARASITICS must be given"; exit 1; }
	@for file in $(hold_inputs); do \
		test -f $$file || { echo "FAIL macro pin hold: no $$file"; exit 1; }; \
	done

$(hold_reports): macro-hold-inputs
	mkdir -p $(@D)
	rm -f $@
	HOLD_LEFS='$(LAYOUT_LEFS)' HOLD_LIBS='$(call hold_libs,$(notdir $(@D)))' HOLD_DEF=$(LEVEL_DEF) \
		HOLD_SPEF=$(LEVEL_PARASITICS)/$(notdir $(@D)).spef HOLD_SDC=constraints/$(basename $(@F)).sdc \
		HOLD_CELL_PATTERN='$(HOLD_CELL_PATTERN)' HOLD_REPORT=$@ \
		$(CHECK_TIMER) -threads $(HOLD_THREADS) -exit -no_init scripts/macro_pin_hold.tcl > $(basename $@).log 2>&1 \
		|| { tail -5 $(basename $@).log; echo "FAIL macro pin hold: the timer stopped on $@"; exit 1; }

macro-hold: $(hold_reports)
	set -o pipefail; python3 scripts/macro_pin_hold.py --reports $(HOLD_DIR) --corners $(HOLD_CORNERS) \
		--modes $(HOLD_MODES) --macros $(HOLD_MACROS) --hold-margin-ps $(HOLD_MARGIN_PS) --label $(HOLD_LABEL) \
		$(if $(HOLD_REFERENCE),--reference $(HOLD_REFERENCE) --reference-label $(HOLD_REFERENCE_LABEL)) \
		--memory-liberty $(MACRO_SLEW_LIBERTY) $(if $(MACRO_SLEW_PS),--slew-limit-ps $(MACRO_SLEW_PS)) \
		--clock-slew-ps $(CLOCK_SLEW_PS) --clock-slew-corner $(CLOCK_SLEW_CORNER) | tee $(HOLD_DIR)/summary.txt

# LEVELS
# The low-power level is printed beside the compact level, whose reports are made first.
COMPACT_HOLD_DIR ?= $(BUILD)/macro-hold/compact
LP_HOLD_DIR ?= $(BUILD)/macro-hold/lp

compact-macro-hold:
	$(HOLD_MAKE) macro-hold LEVEL_DEF=$(COMPACT_DEF) LEVEL_PARASITICS=$(BUILD)/signoff/elmvale_csi_compact/parasitics \
		HOLD_DIR=$(COMPACT_HOLD_DIR) HOLD_LABEL=compact

lp-macro-hold: compact-macro-hold
	$(HOLD_MAKE) macro-hold LEVEL_DEF=$(LP_DEF) LEVEL_PARASITICS=$(BUILD)/signoff/$(LP_SIGNOFF_RUN)/parasitics \
		HOLD_DIR=$(LP_HOLD_DIR) HOLD_LABEL=lp HOLD_REFERENCE=$(COMPACT_HOLD_DIR) HOLD_REFERENCE_LABEL=compact

# FAILING DEMONSTRATION
# On the given level (the compact level unless given) at the fast corner: a hold margin 0.1 ps past the worst macro
# pin, a macro clk slew limit and a sign-off clock slew limit (moved to the fast corner) both 0.1 ps under the worst
# macro clk transition, a parasitics folder without its SPEF, a SPEF without the net of the first timed macro pin, a
# report with one hold figure that is not a number, and a report without its last macro.
HOLD_BAD_DIR ?= $(BUILD)/macro-hold/damaged
HOLD_BAD_DEF ?= $(if $(LEVEL_DEF),$(LEVEL_DEF),$(COMPACT_DEF))
HOLD_BAD_PARASITICS ?= $(if $(LEVEL_PARASITICS),$(LEVEL_PARASITICS),$(BUILD)/signoff/elmvale_csi_compact/parasitics)
HOLD_BAD_MAKE = $(HOLD_MAKE) macro-hold LEVEL_DEF=$(HOLD_BAD_DEF) HOLD_CORNERS=FF

macro-hold-fails:
	mkdir -p $(HOLD_BAD_DIR)
	$(HOLD_BAD_MAKE) LEVEL_PARASITICS=$(HOLD_BAD_PARASITICS) HOLD_DIR=$(HOLD_BAD_DIR)/base HOLD_MARGIN_PS=-1000 \
		> $(HOLD_BAD_DIR)/base.log 2>&1 || { tail -5 $(HOLD_BAD_DIR)/base.log; exit 1; }
	sed -nE 's/^PASS macro pin hold: .* worst (-?[0-9.]+) ps .*/\1/p' $(HOLD_BAD_DIR)/base.log > $(HOLD_BAD_DIR)/worst.txt
	test -s $(HOLD_BAD_DIR)/worst.txt
	$(HOLD_BAD_MAKE) LEVEL_PARASITICS=$(HOLD_BAD_PARASITICS) HOLD_DIR=$(HOLD_BAD_DIR)/margin \
		HOLD_MARGIN_PS=$$(awk '{ print $$1 + 0.1 }' $(HOLD_BAD_DIR)/worst.txt) > $(HOLD_BAD_DIR)/margin.log 2>&1; \
		status=$$?; grep '^FAIL' $(HOLD_BAD_DIR)/margin.log; \
		test $$status -ne 0 && grep -Eq '^FAIL macro pin hold: FF (func|shift): [0-9]+ macro pins hold by less than' \
		$(HOLD_BAD_DIR)/margin.log
	sed -nE 's/^PASS macro clock slew: .* worst ([0-9.]+) ps \(FF\) .*/\1/p' $(HOLD_BAD_DIR)/base.log \
		> $(HOLD_BAD_DIR)/slew_worst.txt
	test -s $(HOLD_BAD_DIR)/slew_worst.txt
	slew=$$(awk '{ print $$1 - 0.1 }' $(HOLD_BAD_DIR)/slew_worst.txt); \
		$(HOLD_BAD_MAKE) LEVEL_PARASITICS=$(HOLD_BAD_PARASITICS) HOLD_DIR=$(HOLD_BAD_DIR)/slew MACRO_SLEW_PS=$$slew \
		CLOCK_SLEW_PS=$$slew CLOCK_SLEW_CORNER=FF > $(HOLD_BAD_DIR)/slew.log 2>&1; \
		status=$$?; grep '^FAIL' $(HOLD_BAD_DIR)/slew.log; \
		test $$status -ne 0 && ! grep -q '^FAIL macro pin hold' $(HOLD_BAD_DIR)/slew.log \
		&& grep -Eq '^FAIL macro clock slew: FF: [0-9]+ macro clk pins have a transition over [0-9.]+ ps \(as given\)' \
		$(HOLD_BAD_DIR)/slew.log \
		&& grep -Eq '^FAIL macro clock slew: FF: [0-9]+ macro clk pins .* over the sign-off clock slew limit of' \
		$(HOLD_BAD_DIR)/slew.log
	mkdir -p $(HOLD_BAD_DIR)/no_spef
	rm -f $(HOLD_BAD_DIR)/no_spef/*.spef
	$(HOLD_BAD_MAKE) LEVEL_PARASITICS=$(HOLD_BAD_DIR)/no_spef HOLD_DIR=$(HOLD_BAD_DIR)/missing \
		> $(HOLD_BAD_DIR)/missing.log 2>&1; \
		status=$$?; grep '^FAIL' $(HOLD_BAD_DIR)/missing.log; \
		test $$status -ne 0 && grep -q '^FAIL macro pin hold: no $(HOLD_BAD_DIR)/no_spef/FF.spef' \
		$(HOLD_BAD_DIR)/missing.log
	awk '$$1 == "pin" && $$8 != "INF" { print $$4; exit }' $(HOLD_BAD_DIR)/base/FF/func.txt > $(HOLD_BAD_DIR)/net.txt
	test -s $(HOLD_BAD_DIR)/net.txt
	mkdir -p $(HOLD_BAD_DIR)/bare_net
	awk -v net="$$(cat $(HOLD_BAD_DIR)/net.txt)" ' \
		/^\*NAME_MAP/ { map = 1 } \
		map && $$2 == net { key = $$1 } \
		/^\*D_NET / { map = 0; skip = ($$2 == key) } \
		skip && /^\*END/ { skip = 0; dropped = 1; next } \
		!skip { print } \
		END { exit !dropped }' $(HOLD_BAD_PARASITICS)/FF.spef > $(HOLD_BAD_DIR)/bare_net/FF.spef
	$(HOLD_BAD_MAKE) LEVEL_PARASITICS=$(HOLD_BAD_DIR)/bare_net HOLD_DIR=$(HOLD_BAD_DIR)/bare \
		> $(HOLD_BAD_DIR)/bare.log 2>&1; \
		status=$$?; grep '^FAIL' $(HOLD_BAD_DIR)/bare.log; \
		test $$status -ne 0 && grep -q '^FAIL macro pin hold: FF func: 1 of the [0-9]* drivers .* have no parasitics' \
		$(HOLD_BAD_DIR)/bare.log
	mkdir -p $(HOLD_BAD_DIR)/unparsed/FF
	cp $(HOLD_BAD_DIR)/base/FF/*.txt $(HOLD_BAD_DIR)/unparsed/FF/
	sed -i '0,/^pin .* hold -\?[0-9]/s/ hold \(-\?[0-9]\)/ hold x\1/' $(HOLD_BAD_DIR)/unparsed/FF/shift.txt
	test $$(diff $(HOLD_BAD_DIR)/base/FF/shift.txt $(HOLD_BAD_DIR)/unparsed/FF/shift.txt | grep -c '^>') -eq 1
	python3 scripts/macro_pin_hold.py --reports $(HOLD_BAD_DIR)/unparsed --corners FF --modes $(HOLD_MODES) \
		--macros $(HOLD_MACROS) --memory-liberty $(MACRO_SLEW_LIBERTY) > $(HOLD_BAD_DIR)/unparsed.log; \
		status=$$?; grep '^FAIL' $(HOLD_BAD_DIR)/unparsed.log; \
		test $$status -ne 0 && grep -q '^FAIL macro pin hold: .*shift.txt:[0-9]*: unparsed line' $(HOLD_BAD_DIR)/unparsed.log
	mkdir -p $(HOLD_BAD_DIR)/short/FF
	awk -v last=$(HOLD_MACROS) '$$1 == "macro" { macros++ } \
		macros == last && ($$1 == "macro" || $$1 == "clk_pin" || $$1 == "pin" || $$1 == "read") { next } \
		$$1 == "end" { $$2 = last - 1 } { print }' $(HOLD_BAD_DIR)/base/FF/func.txt > $(HOLD_BAD_DIR)/short/FF/func.txt
	python3 scripts/macro_pin_hold.py --reports $(HOLD_BAD_DIR)/short --corners FF --modes func \
		--macros $(HOLD_MACROS) --memory-liberty $(MACRO_SLEW_LIBERTY) > $(HOLD_BAD_DIR)/short.log; \
		status=$$?; grep '^FAIL' $(HOLD_BAD_DIR)/short.log; \
		test $$status -ne 0 && grep -q "^FAIL macro pin hold: FF func: $$(($(HOLD_MACROS) - 1)) macros have timed pins" \
		$(HOLD_BAD_DIR)/short.log
