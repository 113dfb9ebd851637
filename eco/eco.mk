# ECO LEVELS
# A level is A0's sources with the level's patches applied in a copy, its resynthesized netlist, and
# its ECO stage run on the routed database of the level before it. eco2-alone applies ECO 2 to A0
# without ECO 1, for its equivalence only. eco3 is the B2 stepping, a metal-only change on B1.

ECO_SOURCES = design.json rtl model tests tb doc
ECO_LEVELS = eco1 eco2 eco2-alone eco3
ECO1_PATCHES = $(sort $(wildcard eco/eco1/*.patch))
ECO2_PATCHES = $(ECO1_PATCHES) $(sort $(wildcard eco/eco2/*.patch))
ECO2-ALONE_PATCHES = eco/eco2/rtl.patch
ECO3_PATCHES = $(ECO2_PATCHES) $(sort $(wildcard eco/eco3/*.patch))

ECO_SOURCE_FILES := $(shell find $(ECO_SOURCES) -type f)
level_patches = $($(shell echo $(1) | tr a-z A-Z)_PATCHES)
level_rtl = $(shell python3 -c "import json; print(' '.join(json.load(open('$(BUILD)/$(1)/design.json'))['files']))")
# Synthesis inputs besides the RTL
SYNTH_SETUP = $(filter-out $(RTL),$(SYNTH_INPUTS))

.PHONY: eco-sources eco-synth eco-layout $(foreach level,$(ECO_LEVELS),$(level)-sources $(level)-synth) \
	eco1-layout eco2-layout eco2-alone-layout eco3-layout eco3-trial eco3-base-fails eco1-checks eco2-checks eco3-checks \
	eco1-mutant-proof eco2-mutant-proof eco3-mutant-proof eco3-hand-mutant-proof eco3-hand-mutant-proof-fails \
	eco3-copy-lemma eco3-copy-lemma-fails

# SOURCES
# The patched generator writes every case again with the level's expected outputs.
define eco_sources_rule
$(BUILD)/$(1)/design.json: $$(call content_stamp,$(1)_sources,$(ECO_SOURCE_FILES) $(call level_patches,$(1)))
	rm -rf $(BUILD)/$(1)/src
	mkdir -p $(BUILD)/$(1)/src
	cp -r $(ECO_SOURCES) $(BUILD)/$(1)/src/
	for patch in $(call level_patches,$(1)); do \
		patch -d $(BUILD)/$(1)/src -p1 --fuzz=0 --no-backup-if-mismatch -s < $$$$patch || exit 1; \
	done
	cd $(BUILD)/$(1)/src && python3 tests/gen_cases.py > gen_cases.log
	python3 scripts/level_design.py $(BUILD)/$(1)/src > $$@

$(1)-sources: $(BUILD)/$(1)/design.json

# The patched RTL exists only once the sources are made, so the level's synthesis stamp, the one that
# its synthesis make keeps, is checked after them and keeps its date while the content holds. The check
# leaves a mark of its own, and the empty recipe makes make read the stamp's date again after it.
$(BUILD)/$(1)/stamps/synth.checked: $(BUILD)/$(1)/design.json \
		$$(call content_stamp,$(1)_synth_setup,LANE_GROUPS=$(LANE_GROUPS) $(SYNTH_SETUP))
	python3 scripts/stamp.py $(BUILD)/$(1)/stamps/synth LANE_GROUPS=$(LANE_GROUPS) $$(call level_rtl,$(1)) \
		$(SYNTH_SETUP) > /dev/null
	touch $$@

$(BUILD)/$(1)/stamps/synth: $(BUILD)/$(1)/stamps/synth.checked ;

$(1)-synth: $(BUILD)/$(1)/synth/elmvale_csi.v

$(BUILD)/$(1)/synth/elmvale_csi.v: $(BUILD)/$(1)/stamps/synth
	$(MAKE) --no-print-directory synth BUILD=$(BUILD)/$(1) RTL="$$(call level_rtl,$(1))"
endef

$(foreach level,$(ECO_LEVELS),$(eval $(call eco_sources_rule,$(level))))

eco-sources: $(foreach level,$(ECO_LEVELS),$(level)-sources)

# ECO STAGES
# Words: level, ECO folder, start results folder. The stage writes 6_1_fill.odb in the level's flow
# variant, and the flow's final report and GDS steps follow.
ECO_PROCS = eco/patch.tcl scripts/patch_cells.py
ECO_SPARE_REACH ?= 40
ECO_FILL_WINDOW ?= 3
ECO_SCAN_BUFFER ?= BUFx4_ASAP7_75t_L
# The hold margin on touched nets is the flow's HOLD_SLACK_MARGIN, in ps.
ECO_HOLD_MARGIN ?= 10
ECO_HOLD_BUFFER ?= BUFx2_ASAP7_75t_L

define eco_stage_rule
$(BUILD)/$(1)/patch/patch.tcl: $$(call content_stamp,$(1)_patch,eco/$(2)/patch.sv)
	$$(call synthesize_patch,eco/$(2)/patch.sv,$$(@D),$(2)_patch)
	python3 scripts/patch_cells.py $$(@D)/patch.v --out $$@

$(BUILD)/$(1)/final.def: $(3)/6_final.odb $(BUILD)/$(1)/patch/patch.tcl $(BUILD)/$(1)/synth/elmvale_csi.v \
		$$(call content_stamp,$(1)_stage,eco/$(2)/eco.tcl $(ECO_PROCS))
	rm -rf $(LAYOUT_DIR)/results/asap7/elmvale_csi/$(1) $(LAYOUT_DIR)/logs/asap7/elmvale_csi/$(1) \
		$(LAYOUT_DIR)/reports/asap7/elmvale_csi/$(1) $(LAYOUT_DIR)/objects/asap7/elmvale_csi/$(1)
	mkdir -p $(LAYOUT_DIR)/results/asap7/elmvale_csi/$(1)
	cp $(3)/6_final.odb $(LAYOUT_DIR)/results/asap7/elmvale_csi/$(1)/6_0_start.odb
	cp $(3)/6_final.sdc $(LAYOUT_DIR)/results/asap7/elmvale_csi/$(1)/6_0_start.sdc
	cp $(3)/6_final.sdc $(LAYOUT_DIR)/results/asap7/elmvale_csi/$(1)/5_route.sdc
	$(LAYOUT_MAKE) FLOW_VARIANT=$(1) run RUN_SCRIPT=$(abspath eco/$(2)/eco.tcl) RUN_LOG_NAME_STEM=6_0_eco \
		ECO_PROCS=$(abspath eco/patch.tcl) ECO_PATCH_CELLS=$(abspath $(BUILD)/$(1)/patch/patch.tcl) \
		ECO_SPARE_REACH=$(ECO_SPARE_REACH) ECO_FILL_WINDOW=$(ECO_FILL_WINDOW) ECO_SCAN_BUFFER=$(ECO_SCAN_BUFFER) \
		ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) ECO_HOLD_BUFFER=$(ECO_HOLD_BUFFER) \
		ECO_SYNTH_NETLIST=$(abspath $(BUILD)/$(1)/synth/elmvale_csi.v)
	test -f $(LAYOUT_DIR)/results/asap7/elmvale_csi/$(1)/6_1_fill.odb
	$(LAYOUT_MAKE) FLOW_VARIANT=$(1) do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds
	$(LAYOUT_MAKE) FLOW_VARIANT=$(1) run RUN_SCRIPT=$(abspath flow/write_def.tcl) LAYOUT_STAGE=6_final \
		LAYOUT_DEF=$(abspath $$@) RUN_LOG_NAME_STEM=6_final_def

# The stage writes the flow's GDS before the DEF, and the final GDS is its copy with the dates cleared.
$(BUILD)/$(1)/final.gds: $(BUILD)/$(1)/final.def $$(GDS_DATES_STAMP)
	python3 scripts/gds_dates.py $(LAYOUT_DIR)/results/asap7/elmvale_csi/$(1)/6_final.gds --out $$@

$(1)-layout: $(BUILD)/$(1)/final.def $(BUILD)/$(1)/final.gds
endef

$(eval $(call eco_stage_rule,eco1,eco1,$(LAYOUT_RESULTS)))
$(eval $(call eco_stage_rule,eco2,eco2,$(LAYOUT_DIR)/results/asap7/elmvale_csi/eco1))
$(eval $(call eco_stage_rule,eco2-alone,eco2,$(LAYOUT_RESULTS)))

$(LAYOUT_DIR)/results/asap7/elmvale_csi/eco1/6_final.odb: $(BUILD)/eco1/final.def
$(LAYOUT_DIR)/results/asap7/elmvale_csi/eco2/6_final.odb: $(BUILD)/eco2/final.def

# B2 STAGE
# Metal only: the patch is a table of B1's spare gates and flops (eco/eco3/gates.tcl), routed on
# B1's database with no cell added, removed or moved. The resynthesized netlist gives the new
# registers' names. The trial runs the same patch on a copy of B1 and tries every candidate scan link.
ECO3_STAGE_INPUTS = eco/eco3/eco.tcl eco/eco3/gates.tcl eco/metal.tcl $(ECO_PROCS)
ECO3_START = $(LAYOUT_DIR)/results/asap7/elmvale_csi/eco2
eco3_variant_dirs = $(foreach kind,results logs reports objects,$(LAYOUT_DIR)/$(kind)/asap7/elmvale_csi/$(1))
eco3_stage_vars = ECO_PROCS=$(abspath eco/patch.tcl) ECO_METAL_PROCS=$(abspath eco/metal.tcl) \
	ECO_GATES=$(abspath eco/eco3/gates.tcl)

$(BUILD)/eco3/final.def: $(ECO3_START)/6_final.odb $(BUILD)/eco3/synth/elmvale_csi.v \
		$(call content_stamp,eco3_stage,$(ECO3_STAGE_INPUTS))
	rm -rf $(call eco3_variant_dirs,eco3)
	mkdir -p $(LAYOUT_DIR)/results/asap7/elmvale_csi/eco3
	cp $(ECO3_START)/6_final.odb $(LAYOUT_DIR)/results/asap7/elmvale_csi/eco3/6_0_start.odb
	cp $(ECO3_START)/6_final.sdc $(LAYOUT_DIR)/results/asap7/elmvale_csi/eco3/6_0_start.sdc
	cp $(ECO3_START)/6_final.sdc $(LAYOUT_DIR)/results/asap7/elmvale_csi/eco3/5_route.sdc
	$(LAYOUT_MAKE) FLOW_VARIANT=eco3 run RUN_SCRIPT=$(abspath eco/eco3/eco.tcl) RUN_LOG_NAME_STEM=6_0_eco \
		$(eco3_stage_vars) ECO_SYNTH_NETLIST=$(abspath $(BUILD)/eco3/synth/elmvale_csi.v)
	test -f $(LAYOUT_DIR)/results/asap7/elmvale_csi/eco3/6_1_fill.odb
	$(LAYOUT_MAKE) FLOW_VARIANT=eco3 do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds
	$(LAYOUT_MAKE) FLOW_VARIANT=eco3 run RUN_SCRIPT=$(abspath flow/write_def.tcl) LAYOUT_STAGE=6_final \
		LAYOUT_DEF=$(abspath $@) RUN_LOG_NAME_STEM=6_final_def

$(BUILD)/eco3/final.gds: $(BUILD)/eco3/final.def $(GDS_DATES_STAMP)
	python3 scripts/gds_dates.py $(LAYOUT_DIR)/results/asap7/elmvale_csi/eco3/6_final.gds --out $@

eco3-layout: $(BUILD)/eco3/final.def $(BUILD)/eco3/final.gds

eco3-trial: $(ECO3_START)/6_final.odb
	rm -rf $(call eco3_variant_dirs,eco3-trial)
	mkdir -p $(LAYOUT_DIR)/results/asap7/elmvale_csi/eco3-trial $(BUILD)/eco3
	cp $(ECO3_START)/6_final.odb $(LAYOUT_DIR)/results/asap7/elmvale_csi/eco3-trial/6_0_start.odb
	cp $(ECO3_START)/6_final.sdc $(LAYOUT_DIR)/results/asap7/elmvale_csi/eco3-trial/6_0_start.sdc
	$(LAYOUT_MAKE) FLOW_VARIANT=eco3-trial run RUN_SCRIPT=$(abspath eco/eco3/trial.tcl) RUN_LOG_NAME_STEM=6_0_trial \
		$(eco3_stage_vars)
	grep -E '^(\[INFO ECO-008[0-5]\]|TRIAL )' $(LAYOUT_DIR)/logs/asap7/elmvale_csi/eco3-trial/6_0_trial.log > $(BUILD)/eco3/trial.txt
	grep -c '^TRIAL link' $(BUILD)/eco3/trial.txt

# B2's picture: the patch's own nets over the routed cells, and the spares that the stage log names as used.
doc/eco3_layout.png: $(BUILD)/eco3/final.def scripts/eco_picture.py
	python3 scripts/eco_picture.py --def $< --nets 'eco3_*' 'u_ingress.*_mode_qn' --out $@ \
		--used 'u_ingress.shadow_mode*' 'u_ingress.cfg_mode*' \
		$$(grep -oE '\] spare_[a-z0-9_]+ \(' $(LAYOUT_DIR)/logs/asap7/elmvale_csi/eco3/6_0_eco.log | tr -d '] (')

# The stage's base-layer guard must stop on a copy of B1 with one fill cell moved.
eco3-base-fails: $(ECO3_START)/6_final.odb
	rm -rf $(call eco3_variant_dirs,eco3-bad)
	mkdir -p $(LAYOUT_DIR)/results/asap7/elmvale_csi/eco3-bad
	cp $(ECO3_START)/6_final.odb $(LAYOUT_DIR)/results/asap7/elmvale_csi/eco3-bad/6_0_start.odb
	cp $(ECO3_START)/6_final.sdc $(LAYOUT_DIR)/results/asap7/elmvale_csi/eco3-bad/6_0_start.sdc
	$(LAYOUT_MAKE) FLOW_VARIANT=eco3-bad run RUN_SCRIPT=$(abspath eco/eco3/base_fails.tcl) RUN_LOG_NAME_STEM=6_0_bad \
		$(eco3_stage_vars)
	grep -E 'guard stopped: .*ECO-0087' $(LAYOUT_DIR)/logs/asap7/elmvale_csi/eco3-bad/6_0_bad.log

eco-layout: eco1-layout eco2-layout eco3-layout

# OWN CHECKS OF A LEVEL
# The same checks as A0's, on the level's routed DEF, its scan report, its sign-off run's parasitics, its
# patched RTL and its layout netlist.
ECO_LEVEL_CHECKS = scan-shift reset-known vt-mix clock-tree clock-tree-corners

define eco_checks_rule
$(1)-checks:
	status=0; \
	for check in $(ECO_LEVEL_CHECKS); do \
		$(MAKE) --no-print-directory $$$$check CHECK_DEF=$(BUILD)/$(1)/final.def CHECKS_DIR=$(BUILD)/$(1)/checks \
			STAMP_DIR=$(BUILD)/$(1)/stamps SCAN_REPORT=$(LAYOUT_DIR)/reports/asap7/elmvale_csi/$(1)/scan_chains.txt \
			CLOCK_DEF=$(BUILD)/$(1)/final.def CLOCK_PARASITICS=$(BUILD)/signoff/elmvale_csi_$(1)/parasitics \
			RTL="$$(call level_rtl,$(1))" RESET_NETLIST=$(LAYOUT_DIR)/results/asap7/elmvale_csi/$(1)/6_final.v \
			|| status=1; \
	done; \
	python3 scripts/check_floorplan.py --config flow/config.mk --settings $(LAYOUT_DIR)/floorplan.mk \
		--pin-order flow/pin_order.txt --floorplan $(LAYOUT_FLOORPLAN_DEF) --placed $(BUILD)/$(1)/final.def \
		$(foreach lef,$(LAYOUT_LEFS),--lef $(lef)) || status=1; \
	exit $$$$status
endef

$(foreach level,eco1 eco2 eco3,$(eval $(call eco_checks_rule,$(level))))

# SURVIVING MUTANTS OF A LEVEL
# A0's two survivors survive on each level's bench too, so the proof runs again on the patched RTL.
define eco_mutant_rule
$(1)-mutant-proof: $(BUILD)/$(1)/design.json
	$(MAKE) --no-print-directory mutant-proof MUTANT_DESIGN=$(BUILD)/$(1)/design.json \
		MUTANT_DIR=$(BUILD)/$(1)/checks/mutants
endef

$(foreach level,eco1 eco2 eco3,$(eval $(call eco_mutant_rule,$(level))))

# B2's hand-made survivor loads the active index-mode bit at every entry of the copy, not only at the last.
# The proof pairs it with B2's RTL and lets the two bits differ only inside the copy window, where the lemma
# below shows that no hypothesis reaches the running-best compare.
eco3-hand-mutant-proof: $(BUILD)/eco3/design.json eco3-copy-lemma
	python3 scripts/prove_copy_window.py mutant --work $(BUILD)/eco3/checks/mutants/active_every_entry \
		--design $< --patch eco/eco3/mutants/active_every_entry.patch --search-cycles 16

# Code 5 left out of the dirty term changes sinr_ready, which the search must find. The active bit loaded in
# every cycle differs outside a copy, which the base case must find.
eco3-hand-mutant-proof-fails: $(BUILD)/eco3/design.json
	mkdir -p $(BUILD)/eco3/checks/mutants
	python3 scripts/prove_copy_window.py mutant --work $(BUILD)/eco3/checks/mutants/dirty_term --design $< \
		--patch eco/eco3/mutants/dirty_term.patch --search-cycles 16 \
		> $(BUILD)/eco3/checks/mutants/dirty_term.log; \
		status=$$?; cat $(BUILD)/eco3/checks/mutants/dirty_term.log; \
		test $$status -ne 0 && grep -q '^FAIL mutant proof: .* differs in cycle' $(BUILD)/eco3/checks/mutants/dirty_term.log
	python3 scripts/prove_copy_window.py mutant --work $(BUILD)/eco3/checks/mutants/active_every_cycle --design $< \
		--patch eco/eco3/mutants/active_every_cycle.patch --search-cycles 16 \
		> $(BUILD)/eco3/checks/mutants/active_every_cycle.log; \
		status=$$?; cat $(BUILD)/eco3/checks/mutants/active_every_cycle.log; \
		test $$status -ne 0 && grep -q '^FAIL mutant proof: .* in cycle' $(BUILD)/eco3/checks/mutants/active_every_cycle.log

# No hypothesis reaches the running-best compare while a copy runs, nor from a reset to the end of the first
# copy after it, on B2's RTL as written.
eco3-copy-lemma: $(BUILD)/eco3/design.json
	python3 scripts/prove_copy_window.py lemma --work $(BUILD)/eco3/checks/mutants/copy_window --design $<

# A copy that starts without waiting for both banks' passes lets the last hypotheses of a report reach the
# compare while it runs, and the lemma must fail.
eco3-copy-lemma-fails: $(BUILD)/eco3/design.json
	mkdir -p $(BUILD)/eco3/checks/mutants
	python3 scripts/prove_copy_window.py lemma --work $(BUILD)/eco3/checks/mutants/copy_ignores_banks --design $< \
		--patch eco/eco3/mutants/copy_ignores_banks.patch \
		> $(BUILD)/eco3/checks/mutants/copy_ignores_banks.log; \
		status=$$?; cat $(BUILD)/eco3/checks/mutants/copy_ignores_banks.log; \
		test $$status -ne 0 && grep -q '^FAIL copy window lemma: .* inside the window in cycle' \
		$(BUILD)/eco3/checks/mutants/copy_ignores_banks.log

# SLACK OF THE RUNNING-BEST LOOP
# At the slow corner on a level's routed DEF with its sign-off run's parasitics (A0 unless LOOP_LEVEL
# is given), for the ECO run records.
LOOP_LEVEL ?= elmvale_csi
LOOP_DEF = $(if $(filter elmvale_csi,$(LOOP_LEVEL)),$(FINAL_DEF),$(BUILD)/$(subst elmvale_csi_,,$(LOOP_LEVEL))/final.def)

loop-slack:
	mkdir -p $(BUILD)/checks/loop
	CLOCK_LEFS='$(LAYOUT_LEFS)' CLOCK_LIBS='$(CLOCK_LIBS)' CLOCK_DEF=$(LOOP_DEF) \
		CLOCK_SPEF=$(BUILD)/signoff/$(LOOP_LEVEL)/parasitics/SS.spef CLOCK_SDC=constraints/func.sdc \
		$(CHECK_TIMER) -exit -no_init scripts/loop_slack.tcl > $(BUILD)/checks/loop/$(LOOP_LEVEL).log 2>&1 \
		|| { tail -5 $(BUILD)/checks/loop/$(LOOP_LEVEL).log; exit 1; }
	grep -E '^(loop|patch) slack' $(BUILD)/checks/loop/$(LOOP_LEVEL).log

# B2'S PATCH NETS
# Load, slew, setup and hold on the nets that B2 made or rewired, at one corner (PATCH_CORNER) with the
# level's sign-off parasitics, for the run record.
PATCH_CORNER ?= SS
PATCH_LEVEL ?= elmvale_csi_eco3
PATCH_NETS ?= eco3_* u_ingress.*_mode_qn eco2_net01 eco2_net02 eco2_net06 eco2_net07 eco2_net08 _00474_ _01035_ _01553_ \
	_01554_ _01555_ _05516_ net396 _02727_ net2345 net2711 net4335

patch-nets:
	mkdir -p $(BUILD)/checks/patch
	CLOCK_LEFS='$(LAYOUT_LEFS)' CLOCK_LIBS='$(subst _SS_,_$(PATCH_CORNER)_,$(CLOCK_LIBS))' \
		CLOCK_DEF=$(or $(PATCH_DEF),$(BUILD)/$(subst elmvale_csi_,,$(PATCH_LEVEL))/final.def) \
		CLOCK_SPEF=$(BUILD)/signoff/$(PATCH_LEVEL)/parasitics/$(PATCH_CORNER).spef CLOCK_SDC=constraints/func.sdc \
		PATCH_NETS='$(PATCH_NETS)' PATCH_THROUGH='$(PATCH_THROUGH)' PATCH_PORTS='$(PATCH_PORTS)' \
		$(CHECK_TIMER) -exit -no_init scripts/patch_nets.tcl \
		> $(BUILD)/checks/patch/$(PATCH_LEVEL)_$(PATCH_CORNER).log 2>&1 \
		|| { tail -5 $(BUILD)/checks/patch/$(PATCH_LEVEL)_$(PATCH_CORNER).log; exit 1; }
	grep -E '^(net|  pin|through|ports) ' $(BUILD)/checks/patch/$(PATCH_LEVEL)_$(PATCH_CORNER).log

# LANDING CHECKS OF THE ECO LEVELS
# The bench, mutants and coverage on each level's changed RTL, and the early run on its resynthesized
# netlist, since the landing checks do not run the ECO stages.
.PHONY: eco-mutants eco-early eco1-early eco2-early loop-slack patch-nets eco2-alone-equiv

eco-mutants: SIGNOFF_ARGS = --only lock,design,bench,mutants,coverage -j 8
eco-mutants: eco1-sources eco2-sources eco3-sources
	$(call signoff_run,eco1-mutants,signoff/elmvale_csi_eco1.toml)
	$(call signoff_run,eco2-mutants,signoff/elmvale_csi_eco2.toml)
	$(call signoff_run,eco3-mutants,signoff/elmvale_csi_eco3.toml)

define eco_early_rule
$(1)-early: SIGNOFF_ARGS = --early $(BUILD)/$(1)/synth/elmvale_csi.v
$(1)-early: $(1)-synth
	$$(call signoff_run,$(1)-early,signoff/elmvale_csi_$(1).toml)
endef

$(foreach level,eco1 eco2 eco3,$(eval $(call eco_early_rule,$(level))))

eco-early: eco1-early eco2-early eco3-early

# ECO 2 WITHOUT ECO 1
# Shown once, through the ECO stage on A0 and the sign-off command's equivalence and frozen checks;
# this level is not signed off.
eco2-alone-equiv: SIGNOFF_ARGS = --only equiv,frozen -j 4
eco2-alone-equiv: eco2-alone-layout
	$(call signoff_run,eco2-alone,eco/eco2-alone.toml)
