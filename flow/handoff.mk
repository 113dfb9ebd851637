# HAND-OFF VIEWS
# One folder of views for each level: A0 is the base layout, B1 the ECO level eco2, B2 the metal-only
# level eco3 on B1, fast the speed grade, a layout of its own with B1's function at 750 ps, compact the
# derivative with B2's function in a 250.0 x 100.0 um die, lp the compact level with gated SRAM clocks, B3
# the metal-only level eco4 on lp, and tall B3's function in a 100.0 x 250.0 um die.
# Every view is taken from the routed database of its level and from the parasitics that the level's
# sign-off run timed. Until a level has a whole
# sign-off run, a run of the sign-off command's parasitics, slack and clocks checks alone stands in, and
# the views follow the whole run once it exists.

HANDOFF_DIR ?= $(BUILD)/handoff
HANDOFF_WORK ?= $(BUILD)/handoff-work
HANDOFF_THREADS ?= 4
HANDOFF_TIMER ?= sta
HANDOFF_LEVELS = a0 b1 b2 fast compact lp b3 tall
HANDOFF_MODES = func shift
HANDOFF_CORNERS = slow typical fast
HANDOFF_TOLERANCE_PS ?= 2.0
HANDOFF_MODEL_TOLERANCE_PS ?= 7.0

# LEVELS
# The layout's files are prerequisites by their full paths, which no layout rule names, so that
# handoff-views takes them as they are.
HANDOFF_RESULTS_a0 = $(LAYOUT_DIR)/results/asap7/elmvale_csi/base
HANDOFF_RESULTS_b1 = $(LAYOUT_DIR)/results/asap7/elmvale_csi/eco2
HANDOFF_RESULTS_b2 = $(LAYOUT_DIR)/results/asap7/elmvale_csi/eco3
HANDOFF_RESULTS_fast = $(FAST_RESULTS)
HANDOFF_RESULTS_compact = $(COMPACT_RESULTS)
HANDOFF_RESULTS_lp = $(LP_RESULTS)
HANDOFF_RESULTS_b3 = $(LP_LAYOUT)/results/asap7/elmvale_csi/eco4
HANDOFF_RESULTS_tall = $(TALL_RESULTS)
HANDOFF_SCAN_a0 = $(LAYOUT_DIR)/reports/asap7/elmvale_csi/base/scan_chains.txt
HANDOFF_SCAN_b1 = $(LAYOUT_DIR)/reports/asap7/elmvale_csi/eco2/scan_chains.txt
HANDOFF_SCAN_b2 = $(LAYOUT_DIR)/reports/asap7/elmvale_csi/eco3/scan_chains.txt
HANDOFF_SCAN_fast = $(FAST_SCAN_REPORT)
HANDOFF_SCAN_compact = $(COMPACT_SCAN_REPORT)
HANDOFF_SCAN_lp = $(LP_LAYOUT)/reports/asap7/elmvale_csi/base/scan_chains.txt
HANDOFF_SCAN_b3 = $(LP_LAYOUT)/reports/asap7/elmvale_csi/eco4/scan_chains.txt
HANDOFF_SCAN_tall = $(TALL_LAYOUT)/reports/asap7/elmvale_csi/base/scan_chains.txt
HANDOFF_DEF_a0 = $(FINAL_DEF)
HANDOFF_DEF_b1 = $(BUILD)/eco2/final.def
HANDOFF_DEF_b2 = $(BUILD)/eco3/final.def
HANDOFF_DEF_fast = $(FAST_DEF)
HANDOFF_DEF_compact = $(COMPACT_DEF)
HANDOFF_DEF_lp = $(LP_DEF)
HANDOFF_DEF_b3 = $(ECO4)/final.def
HANDOFF_DEF_tall = $(TALL_DEF)
HANDOFF_GDS_a0 = $(FINAL_GDS)
HANDOFF_GDS_b1 = $(BUILD)/eco2/final.gds
HANDOFF_GDS_b2 = $(BUILD)/eco3/final.gds
HANDOFF_GDS_fast = $(FAST_LAYOUT)/final.gds
HANDOFF_GDS_compact = $(COMPACT_LAYOUT)/final.gds
HANDOFF_GDS_lp = $(LP_LAYOUT)/final.gds
HANDOFF_GDS_b3 = $(ECO4)/final.gds
HANDOFF_GDS_tall = $(TALL_GDS)
HANDOFF_CONFIG_a0 = signoff/elmvale_csi.toml
HANDOFF_CONFIG_b1 = signoff/elmvale_csi_eco2.toml
HANDOFF_CONFIG_b2 = signoff/elmvale_csi_eco3.toml
HANDOFF_CONFIG_fast = signoff/elmvale_csi_fast.toml
HANDOFF_CONFIG_compact = signoff/elmvale_csi_compact.toml
HANDOFF_CONFIG_lp = signoff/elmvale_csi_lp.toml
HANDOFF_CONFIG_b3 = signoff/elmvale_csi_eco4.toml
HANDOFF_CONFIG_tall = signoff/elmvale_csi_tall.toml
HANDOFF_SIGNOFF_a0 = $(BUILD)/signoff/elmvale_csi
HANDOFF_SIGNOFF_b1 = $(BUILD)/signoff/elmvale_csi_eco2
HANDOFF_SIGNOFF_b2 = $(BUILD)/signoff/elmvale_csi_eco3
HANDOFF_SIGNOFF_fast = $(BUILD)/signoff/$(FAST_SIGNOFF_RUN)
HANDOFF_SIGNOFF_compact = $(BUILD)/signoff/$(COMPACT_SIGNOFF_RUN)
HANDOFF_SIGNOFF_lp = $(BUILD)/signoff/$(LP_SIGNOFF_RUN)
HANDOFF_SIGNOFF_b3 = $(BUILD)/signoff/elmvale_csi_eco4
HANDOFF_SIGNOFF_tall = $(BUILD)/signoff/$(TALL_SIGNOFF_RUN)

# Each mode reads constraints/MODE.sdc unless its level names its own file. The grade has its own
# functional constraints and shares the shift mode's.
HANDOFF_SDC_fast_func = $(FAST_FUNC_SDC)
handoff_sdc = $(or $(HANDOFF_SDC_$(1)_$(2)),constraints/$(2).sdc)

# PIN ORDER AND INPUT STREAM
# The tall level has a pin order of its own, with the input stream on the north edge. Each level's input-stream
# checks take the input ports of that edge from its pin order.
HANDOFF_PINS_tall = flow/tall/pin_order.txt
HANDOFF_INPUT_EDGE_tall = north
handoff_pins = $(or $(HANDOFF_PINS_$(1)),flow/pin_order.txt)
handoff_input_edge = $(or $(HANDOFF_INPUT_EDGE_$(1)),west)

# The level's whole sign-off run where its folder exists, the partial run otherwise. A whole run that
# has emptied its folder and not yet written its report stops the views, since it will replace the
# parasitics that they would be built from.
handoff_run = $(if $(wildcard $(HANDOFF_SIGNOFF_$(1))),$(HANDOFF_SIGNOFF_$(1)),$(HANDOFF_WORK)/$(1)/signoff)

# KIT VIEWS OF A CORNER
# The RVT buffer is read because the constraints name it as the driver of the inputs.
HANDOFF_KIT_slow = SS
HANDOFF_KIT_typical = TT
HANDOFF_KIT_fast = FF
HANDOFF_LIBERTY = $(HANDOFF_WORK)/liberty
handoff_libs = $(foreach vt,LVT SLVT,$(foreach group,AO INVBUF OA SIMPLE,\
	$(wildcard $(LIBERTY_DIR)/asap7sc7p5t_$(group)_$(vt)_$(HANDOFF_KIT_$(1))_nldm_2*)) \
	$(HANDOFF_LIBERTY)/asap7sc7p5t_SEQ_$(vt)_$(HANDOFF_KIT_$(1))_nldm_220123.lib) \
	$(LIBERTY_DIR)/asap7sc7p5t_INVBUF_RVT_$(HANDOFF_KIT_$(1))_nldm_220122.lib.gz $(LIBERTY_DIR)/fakeram_256x64.lib
HANDOFF_SEQ_LIBS = $(foreach vt,LVT SLVT,$(foreach corner,SS TT FF,$(HANDOFF_LIBERTY)/asap7sc7p5t_SEQ_$(vt)_$(corner)_nldm_220123.lib))

# The clock gate's arcs hold only "when" the enable or the test enable is high, which the timer reads
# as no rising edge where case analysis holds the test enable at 1. Every register behind a gate would
# then go untimed in the shift mode, so the sessions read copies of the sequential views without that
# condition, as sign-off does.
$(HANDOFF_LIBERTY)/%.lib: $(LIBERTY_DIR)/%.lib
	mkdir -p $(@D)
	grep -q '^ *when : "(ENA) + (!ENA \* SE)";' $<
	sed '/^ *when : "(ENA) + (!ENA \* SE)";/d' $< > $@

HANDOFF_LIB_ENV = $(foreach corner,$(HANDOFF_CORNERS),HANDOFF_LIBS_$(corner)='$(call handoff_libs,$(corner))')

# Words: script, log. The timer takes the rest of its settings from the environment.
define handoff_session
	$(PNR_EXE) -threads $(HANDOFF_THREADS) -exit -no_init $(1) > $(2) 2>&1 || { tail -5 $(2); exit 1; }
endef

define handoff_check_session
	$(HANDOFF_TIMER) -no_init -no_splash -threads $(HANDOFF_THREADS) -exit $(1) > $(2) 2>&1 \
		|| { tail -5 $(2); exit 1; }
endef

.PHONY: handoff handoff-views handoff-check handoff-check-fails $(foreach level,$(HANDOFF_LEVELS),\
	handoff-$(level) handoff-check-$(level))

# The layouts are brought up to date first, as for sign-off. handoff-views takes the routed databases as they are.
handoff: layout eco2-layout eco3-layout fast-layout compact-layout lp-layout eco4-layout tall-layout
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) handoff-views

handoff-views: $(HANDOFF_LEVELS:%=handoff-%)

handoff-check: $(HANDOFF_LEVELS:%=handoff-check-%)

# Words: level.
define handoff_level_rule
HANDOFF_RUN_$(1) := $(call handoff_run,$(1))
HANDOFF_VIEWS_$(1) = $$(addprefix $(HANDOFF_DIR)/$(1)/,$(TOP).gds $(TOP).lef $(TOP).v pin_order.txt scan_chains.txt \
	$(HANDOFF_CORNERS:%=$(TOP)_%.spef) $(HANDOFF_MODES:%=%.sdc) \
	$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(TOP)_$(mode)_$(corner).lib)) \
	$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
		timing/$(mode)_$(corner)_setup.rpt timing/$(mode)_$(corner)_hold.rpt)) sources.txt)

handoff-$(1): $$(HANDOFF_VIEWS_$(1))
	ls -l $$(HANDOFF_VIEWS_$(1))

# PARTIAL SIGN-OFF RUN
$(HANDOFF_WORK)/$(1)/signoff/report.json: $(abspath $(HANDOFF_DEF_$(1)))
	mkdir -p $$(@D)
	signoff run $(HANDOFF_CONFIG_$(1)) --only parasitics,slack,clocks -j $(HANDOFF_THREADS) \
		--out $$(@D) > $$(@D).log 2>&1 || test -s $$@ || { tail -20 $$(@D).log; exit 1; }

# The run must have timed this level's DEF.
$(HANDOFF_WORK)/$(1)/run.txt: $$(HANDOFF_RUN_$(1))/report.json $(abspath $(HANDOFF_DEF_$(1))) scripts/handoff_sources.py
	mkdir -p $$(@D)
	python3 scripts/handoff_sources.py --run $$(HANDOFF_RUN_$(1)) --def $(HANDOFF_DEF_$(1)) --out $$@

# COPIES
$(HANDOFF_DIR)/$(1)/$(TOP).gds: $(abspath $(HANDOFF_GDS_$(1)))
	mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF_DIR)/$(1)/$(TOP).v: $(abspath $(HANDOFF_RESULTS_$(1))/6_final.v)
	mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF_DIR)/$(1)/scan_chains.txt: $(abspath $(HANDOFF_SCAN_$(1)))
	mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF_DIR)/$(1)/pin_order.txt: $(call handoff_pins,$(1))
	mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF_DIR)/$(1)/$(TOP)_%.spef: $(HANDOFF_WORK)/$(1)/run.txt
	mkdir -p $$(@D)
	cp $$(HANDOFF_RUN_$(1))/parasitics/$$(HANDOFF_KIT_$$*).spef $$@

$(HANDOFF_DIR)/$(1)/timing/%.rpt: $(HANDOFF_WORK)/$(1)/run.txt
	mkdir -p $$(@D)
	cp $$(HANDOFF_RUN_$(1))/timing/$$(word 1,$$(subst _, ,$$*))/$$(HANDOFF_KIT_$$(word 2,$$(subst _, ,$$*)))/$$(word 3,$$(subst _, ,$$*)).rpt $$@

# ABSTRACT
$(HANDOFF_DIR)/$(1)/$(TOP).lef: $(abspath $(HANDOFF_RESULTS_$(1))/6_final.odb) flow/handoff_layout.tcl
	mkdir -p $$(@D) $(HANDOFF_WORK)/$(1)
	HANDOFF_ODB=$(HANDOFF_RESULTS_$(1))/6_final.odb HANDOFF_LEF=$$@ \
		$$(call handoff_session,flow/handoff_layout.tcl,$(HANDOFF_WORK)/$(1)/layout.log)

# MODE CONSTRAINTS
# The reference register is found on the routed database with the sign-off parasitics of every corner.
# A model counts the inputs' driving cell into every arc, so it is written from constraints without one.
$(foreach mode,$(HANDOFF_MODES),
$(HANDOFF_WORK)/$(1)/$(mode).ref: $(abspath $(HANDOFF_RESULTS_$(1))/6_final.odb) $(HANDOFF_WORK)/$(1)/run.txt \
		$(call handoff_sdc,$(1),$(mode)) flow/handoff_reference.tcl $(HANDOFF_SEQ_LIBS)
	$(HANDOFF_LIB_ENV) HANDOFF_CORNERS='$(HANDOFF_CORNERS)' HANDOFF_ODB=$(HANDOFF_RESULTS_$(1))/6_final.odb \
		$(foreach corner,$(HANDOFF_CORNERS),HANDOFF_SPEF_$(corner)=$$(HANDOFF_RUN_$(1))/parasitics/$(HANDOFF_KIT_$(corner)).spef) \
		HANDOFF_MODE_SDC=$(call handoff_sdc,$(1),$(mode)) HANDOFF_REFERENCE=$$@.tmp \
		$$(call handoff_session,flow/handoff_reference.tcl,$(HANDOFF_WORK)/$(1)/reference_$(mode).log)
	mv $$@.tmp $$@

$(HANDOFF_DIR)/$(1)/$(mode).sdc: $(HANDOFF_WORK)/$(1)/$(mode).ref scripts/handoff_sdc.py
	mkdir -p $$(@D)
	python3 scripts/handoff_sdc.py --sdc $(call handoff_sdc,$(1),$(mode)) --reference $$< \
		--layout $(HANDOFF_RESULTS_$(1))/6_final.odb --out $$@

$(HANDOFF_WORK)/$(1)/$(mode)_model.sdc: $(HANDOFF_WORK)/$(1)/$(mode).ref scripts/handoff_sdc.py
	python3 scripts/handoff_sdc.py --model --sdc $(call handoff_sdc,$(1),$(mode)) --reference $$< \
		--layout $(HANDOFF_RESULTS_$(1))/6_final.odb --out $$@
)

# TIMING MODELS
# One session for each mode and corner, with that corner's views alone.
$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),
$(HANDOFF_DIR)/$(1)/$(TOP)_$(mode)_$(corner).lib: $(abspath $(HANDOFF_RESULTS_$(1))/6_final.odb) \
		$(HANDOFF_DIR)/$(1)/$(TOP)_$(corner).spef $(HANDOFF_WORK)/$(1)/$(mode)_model.sdc flow/handoff_timing.tcl \
		$(HANDOFF_SEQ_LIBS)
	HANDOFF_LIBS='$(call handoff_libs,$(corner))' HANDOFF_ODB=$(HANDOFF_RESULTS_$(1))/6_final.odb \
		HANDOFF_SPEF=$(HANDOFF_DIR)/$(1)/$(TOP)_$(corner).spef HANDOFF_SDC=$(HANDOFF_WORK)/$(1)/$(mode)_model.sdc \
		HANDOFF_LIBRARY=$(TOP)_$(mode)_$(corner) HANDOFF_CELL=$(TOP) HANDOFF_LIB=$$@ \
		$$(call handoff_session,flow/handoff_timing.tcl,$(HANDOFF_WORK)/$(1)/model_$(mode)_$(corner).log)
))

# SOURCES
$(HANDOFF_DIR)/$(1)/sources.txt: $(HANDOFF_WORK)/$(1)/run.txt
	mkdir -p $$(@D)
	{ echo "level $(1)"; cat $$<; \
	  echo "gds $(HANDOFF_GDS_$(1))"; \
	  echo "netlist $(HANDOFF_RESULTS_$(1))/6_final.v"; \
	  echo "abstract $(HANDOFF_RESULTS_$(1))/6_final.odb"; \
	  echo "models $(HANDOFF_RESULTS_$(1))/6_final.odb with the parasitics above"; \
	  echo "constraints $(foreach mode,$(HANDOFF_MODES),$(call handoff_sdc,$(1),$(mode))) with the reference register of the routed database"; \
	  echo "scan $(HANDOFF_SCAN_$(1))"; \
	  echo "pins $(call handoff_pins,$(1))"; } > $$@

# CHECK
# Each mode and corner is timed in a fresh session from the standalone constraints, the layout netlist,
# the kit's views and the hand-off parasitics. Its port slacks must agree with the run that the views
# came from.
$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),
$(HANDOFF_WORK)/$(1)/check/$(mode)_$(corner).tsv: $(HANDOFF_DIR)/$(1)/$(mode).sdc $(HANDOFF_DIR)/$(1)/$(TOP).v \
		$(HANDOFF_DIR)/$(1)/$(TOP)_$(corner).spef flow/handoff_check.tcl $(HANDOFF_SEQ_LIBS)
	mkdir -p $$(@D)
	HANDOFF_LIBS='$(call handoff_libs,$(corner))' HANDOFF_NETLIST=$(HANDOFF_DIR)/$(1)/$(TOP).v HANDOFF_TOP=$(TOP) \
		HANDOFF_SPEF=$(HANDOFF_DIR)/$(1)/$(TOP)_$(corner).spef HANDOFF_SDC=$(HANDOFF_DIR)/$(1)/$(mode).sdc \
		HANDOFF_SLACKS=$$@.tmp $$(call handoff_check_session,flow/handoff_check.tcl,$$(@D)/$(mode)_$(corner).log)
	mv $$@.tmp $$@
))

# The input stream again with a sharp edge at the pin, from the model constraints, which have no driver.
$(foreach corner,$(HANDOFF_CORNERS),
$(HANDOFF_WORK)/$(1)/check/ideal_func_$(corner).tsv: $(HANDOFF_WORK)/$(1)/func_model.sdc $(HANDOFF_DIR)/$(1)/$(TOP).v \
		$(HANDOFF_DIR)/$(1)/$(TOP)_$(corner).spef flow/handoff_check.tcl $(HANDOFF_SEQ_LIBS)
	mkdir -p $$(@D)
	HANDOFF_LIBS='$(call handoff_libs,$(corner))' HANDOFF_NETLIST=$(HANDOFF_DIR)/$(1)/$(TOP).v HANDOFF_TOP=$(TOP) \
		HANDOFF_SPEF=$(HANDOFF_DIR)/$(1)/$(TOP)_$(corner).spef HANDOFF_SDC=$(HANDOFF_WORK)/$(1)/func_model.sdc \
		HANDOFF_SLACKS=$$@.tmp $$(call handoff_check_session,flow/handoff_check.tcl,$$(@D)/ideal_func_$(corner).log)
	mv $$@.tmp $$@
)

# The timing model under a top with the specification's drivers and loads, its budgets counted from
# the clock port.
$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),
$(HANDOFF_WORK)/$(1)/check/model_$(mode)_$(corner).tsv: $(HANDOFF_DIR)/$(1)/$(TOP)_$(mode)_$(corner).lib \
		$(HANDOFF_WORK)/$(1)/$(mode).ref $(HANDOFF_DIR)/$(1)/$(TOP).v scripts/handoff_sdc.py flow/handoff_model_check.tcl
	mkdir -p $$(@D)
	python3 scripts/handoff_sdc.py --corner $(corner) --sdc $(call handoff_sdc,$(1),$(mode)) \
		--reference $(HANDOFF_WORK)/$(1)/$(mode).ref --layout $(HANDOFF_RESULTS_$(1))/6_final.odb \
		--out $$(@D)/model_$(mode)_$(corner).sdc
	HANDOFF_LIBS='$(call handoff_libs,$(corner))' HANDOFF_MODEL=$(HANDOFF_DIR)/$(1)/$(TOP)_$(mode)_$(corner).lib \
		HANDOFF_NETLIST=$(HANDOFF_DIR)/$(1)/$(TOP).v HANDOFF_TOP=$(TOP) HANDOFF_WRAPPER=$$(@D)/top_$(mode)_$(corner).v \
		HANDOFF_BUDGETS=$$(@D)/model_$(mode)_$(corner).sdc HANDOFF_SLACKS=$$@.tmp \
		$$(call handoff_check_session,flow/handoff_model_check.tcl,$$(@D)/model_$(mode)_$(corner).log)
	mv $$@.tmp $$@
))

# The functional reset has a bound from the pin, which a model's setup arc does not carry.
handoff-check-$(1): $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
		$(HANDOFF_WORK)/$(1)/check/$(mode)_$(corner).tsv $(HANDOFF_WORK)/$(1)/check/model_$(mode)_$(corner).tsv)) \
		$(HANDOFF_CORNERS:%=$(HANDOFF_WORK)/$(1)/check/ideal_func_%.tsv) $(HANDOFF_WORK)/$(1)/run.txt \
		scripts/handoff_hold.py $(call handoff_pins,$(1))
	status=0; \
	python3 scripts/handoff_check.py --signoff $$(HANDOFF_RUN_$(1)) --slacks $(HANDOFF_WORK)/$(1)/check \
		--modes $(HANDOFF_MODES) --corners $(HANDOFF_CORNERS) --tolerance-ps $(HANDOFF_TOLERANCE_PS) \
		--label "hand-off $(1)" || status=1; \
	python3 scripts/handoff_check.py --signoff $$(HANDOFF_RUN_$(1)) --slacks $(HANDOFF_WORK)/$(1)/check \
		--modes $(HANDOFF_MODES) --corners $(HANDOFF_CORNERS) --tolerance-ps $(HANDOFF_TOLERANCE_PS) \
		--model-slacks $(HANDOFF_WORK)/$(1)/check \
		--model-tolerance-ps $(HANDOFF_MODEL_TOLERANCE_PS) --model-skip rst_n --label "hand-off $(1)" || status=1; \
	python3 scripts/handoff_hold.py --slacks $(HANDOFF_WORK)/$(1)/check --corners $(HANDOFF_CORNERS) \
		--pin-order $(call handoff_pins,$(1)) --edge $(call handoff_input_edge,$(1)) \
		--out $(HANDOFF_WORK)/$(1)/$(call handoff_input_edge,$(1))_hold.txt || status=1; \
	exit $$$$status
endef

$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_level_rule,$(level))))

# FAILING DEMONSTRATIONS
# The input stream's setup budget loses 10 ps in a copy of a level's functional constraints, which are timed at the
# slow corner on that level's views and compared with its sign-off run. Each level has a target of its own. The
# low-power level's target needs that level among HANDOFF_LEVELS, and joins the list below once its views exist.
HANDOFF_FAILS_LEVELS = a0 compact lp

handoff-check-fails: $(HANDOFF_FAILS_LEVELS:%=handoff-check-fails-%)

# Words: level.
define handoff_fails_rule
.PHONY: handoff-check-fails-$(1)

handoff-check-fails-$(1): $(HANDOFF_DIR)/$(1)/func.sdc $(HANDOFF_DIR)/$(1)/$(TOP).v \
		$(HANDOFF_DIR)/$(1)/$(TOP)_slow.spef $(HANDOFF_WORK)/$(1)/run.txt $(HANDOFF_SEQ_LIBS)
	mkdir -p $(HANDOFF_WORK)/$(1)/damaged
	sed -E '/^set_input_delay .* -max 380 \[get_ports \{sinr_valid/s/-max 380/-max 390/' $(HANDOFF_DIR)/$(1)/func.sdc \
		> $(HANDOFF_WORK)/$(1)/damaged/func.sdc
	test $$$$(diff $(HANDOFF_DIR)/$(1)/func.sdc $(HANDOFF_WORK)/$(1)/damaged/func.sdc | grep -c '^>') -eq 1
	HANDOFF_LIBS='$(call handoff_libs,slow)' HANDOFF_NETLIST=$(HANDOFF_DIR)/$(1)/$(TOP).v HANDOFF_TOP=$(TOP) \
		HANDOFF_SPEF=$(HANDOFF_DIR)/$(1)/$(TOP)_slow.spef HANDOFF_SDC=$(HANDOFF_WORK)/$(1)/damaged/func.sdc \
		HANDOFF_SLACKS=$(HANDOFF_WORK)/$(1)/damaged/func_slow.tsv \
		$(call handoff_check_session,flow/handoff_check.tcl,$(HANDOFF_WORK)/$(1)/damaged/func_slow.log)
	python3 scripts/handoff_check.py --signoff $$(HANDOFF_RUN_$(1)) --slacks $(HANDOFF_WORK)/$(1)/damaged \
		--modes func --corners slow --tolerance-ps $(HANDOFF_TOLERANCE_PS) --label "hand-off $(1) damaged" \
		> $(HANDOFF_WORK)/$(1)/damaged/check.log; \
		status=$$$$?; tail -4 $(HANDOFF_WORK)/$(1)/damaged/check.log; \
		test $$$$status -ne 0 && grep -q 'over .* sinr_' $(HANDOFF_WORK)/$(1)/damaged/check.log
endef

$(foreach level,a0 compact lp b3 tall,$(eval $(call handoff_fails_rule,$(level))))

# CHANGED MASKS OF B2
# The GDS layers in which B2 differs from B1, which must hold no base layer.
handoff-b2: $(HANDOFF_DIR)/b2/changed_masks.txt

$(HANDOFF_DIR)/b2/changed_masks.txt: $(abspath $(HANDOFF_GDS_b1)) $(abspath $(HANDOFF_GDS_b2)) scripts/changed_masks.py
	$(call changed_masks,$(HANDOFF_GDS_b1),$(HANDOFF_GDS_b2),$@)

# CHANGED MASKS OF B3
# The GDS layers in which B3 differs from the low-power level, which must hold no base layer.
handoff-b3: $(HANDOFF_DIR)/b3/changed_masks.txt

$(HANDOFF_DIR)/b3/changed_masks.txt: $(abspath $(HANDOFF_GDS_lp)) $(abspath $(HANDOFF_GDS_b3)) scripts/changed_masks.py
	$(call changed_masks,$(HANDOFF_GDS_lp),$(HANDOFF_GDS_b3),$@)
