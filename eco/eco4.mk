# B3 STEPPING
# Report-only mode (configuration code 6), a metal-only change on the low-power level's routed database. Its sources are
# the low-power level's with B3's patches.

ECO4 = $(BUILD)/eco4
ECO4_PATCHES = $(LP_PATCHES) $(sort $(wildcard eco/eco4/*.patch))

.PHONY: eco4-sources eco4-synth

# SOURCES
$(ECO4)/design.json: $(call content_stamp,eco4_sources,$(ECO_SOURCE_FILES) $(ECO4_PATCHES))
	rm -rf $(ECO4)/src
	mkdir -p $(ECO4)/src
	cp -r $(ECO_SOURCES) $(ECO4)/src/
	for patch in $(ECO4_PATCHES); do \
		patch -d $(ECO4)/src -p1 --fuzz=0 --no-backup-if-mismatch -s < $$patch || exit 1; \
	done
	cd $(ECO4)/src && python3 tests/gen_cases.py > gen_cases.log
	python3 scripts/level_design.py $(ECO4)/src --flow-config flow/lp/config.mk > $@

eco4-sources: $(ECO4)/design.json

# SYNTHESIS
# The resynthesized netlist gives the stage the new registers' names and the sign-off command its synthesized netlist.
$(ECO4)/stamps/synth.checked: $(ECO4)/design.json \
		$(call content_stamp,eco4_synth_setup,LANE_GROUPS=$(LANE_GROUPS) $(SYNTH_SETUP))
	python3 scripts/stamp.py $(ECO4)/stamps/synth LANE_GROUPS=$(LANE_GROUPS) $(call level_rtl,eco4) \
		$(SYNTH_SETUP) > /dev/null
	touch $@

$(ECO4)/stamps/synth: $(ECO4)/stamps/synth.checked ;

$(ECO4)/synth/elmvale_csi.v: $(ECO4)/stamps/synth
	$(MAKE) --no-print-directory synth BUILD=$(ECO4) RTL="$(call level_rtl,eco4)"

eco4-synth: $(ECO4)/synth/elmvale_csi.v

# B3 STAGE
# Metal only: the patch is a table of the low-power level's spare gates and flops (eco/eco4/gates.tcl), routed on
# that level's database in its own layout folder with no cell added, removed or moved. The trial runs the same patch
# on a copy and lists every net that gains a load, the slack of the two changed paths and each candidate scan link.
ECO4_START = $(LP_RESULTS)
ECO4_LAYOUT_MAKE = $(call layout_make,flow/lp/config.mk,$(LP_LAYOUT))
ECO4_STAGE_INPUTS = eco/eco4/eco.tcl eco/eco4/gates.tcl eco/metal.tcl $(ECO_PROCS)
# Chains that give their first flop to the chain before them, from the stripe that takes a new flop over the chains of
# 1,026 flops back to the next chain of 1,025.
ECO4_BOUNDARY_CHAINS = 4 3
eco4_variant_dirs = $(foreach kind,results logs reports objects,$(LP_LAYOUT)/$(kind)/asap7/elmvale_csi/$(1))
eco4_stage_vars = ECO_PROCS=$(abspath eco/patch.tcl) ECO_METAL_PROCS=$(abspath eco/metal.tcl) \
	ECO_GATES=$(abspath eco/eco4/gates.tcl) ECO_BOUNDARY_CHAINS='$(ECO4_BOUNDARY_CHAINS)'

.PHONY: eco4-trial

eco4-trial: $(ECO4_START)/6_final.odb
	rm -rf $(call eco4_variant_dirs,eco4-trial)
	mkdir -p $(LP_LAYOUT)/results/asap7/elmvale_csi/eco4-trial $(ECO4)
	cp $(ECO4_START)/6_final.odb $(LP_LAYOUT)/results/asap7/elmvale_csi/eco4-trial/6_0_start.odb
	cp $(ECO4_START)/6_final.sdc $(LP_LAYOUT)/results/asap7/elmvale_csi/eco4-trial/6_0_start.sdc
	$(ECO4_LAYOUT_MAKE) FLOW_VARIANT=eco4-trial run RUN_SCRIPT=$(abspath eco/eco4/trial.tcl) RUN_LOG_NAME_STEM=6_0_trial \
		$(eco4_stage_vars)
	grep -E '^(\[INFO ECO-0(08[0-9]|090)\]|TRIAL )' $(LP_LAYOUT)/logs/asap7/elmvale_csi/eco4-trial/6_0_trial.log \
		> $(ECO4)/trial.txt
	grep -c '^TRIAL link' $(ECO4)/trial.txt

$(ECO4)/final.def: $(ECO4_START)/6_final.odb $(ECO4)/synth/elmvale_csi.v \
		$(call content_stamp,eco4_stage,$(ECO4_STAGE_INPUTS) ECO4_BOUNDARY_CHAINS=$(ECO4_BOUNDARY_CHAINS))
	rm -rf $(call eco4_variant_dirs,eco4)
	mkdir -p $(LP_LAYOUT)/results/asap7/elmvale_csi/eco4
	cp $(ECO4_START)/6_final.odb $(LP_LAYOUT)/results/asap7/elmvale_csi/eco4/6_0_start.odb
	cp $(ECO4_START)/6_final.sdc $(LP_LAYOUT)/results/asap7/elmvale_csi/eco4/6_0_start.sdc
	cp $(ECO4_START)/6_final.sdc $(LP_LAYOUT)/results/asap7/elmvale_csi/eco4/5_route.sdc
	$(ECO4_LAYOUT_MAKE) FLOW_VARIANT=eco4 run RUN_SCRIPT=$(abspath eco/eco4/eco.tcl) RUN_LOG_NAME_STEM=6_0_eco \
		$(eco4_stage_vars) ECO_SYNTH_NETLIST=$(abspath $(ECO4)/synth/elmvale_csi.v)
	test -f $(LP_LAYOUT)/results/asap7/elmvale_csi/eco4/6_1_fill.odb
	$(ECO4_LAYOUT_MAKE) FLOW_VARIANT=eco4 do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds
	$(ECO4_LAYOUT_MAKE) FLOW_VARIANT=eco4 run RUN_SCRIPT=$(abspath flow/write_def.tcl) LAYOUT_STAGE=6_final \
		LAYOUT_DEF=$(abspath $@) RUN_LOG_NAME_STEM=6_final_def

$(ECO4)/final.gds: $(ECO4)/final.def $(GDS_DATES_STAMP)
	python3 scripts/gds_dates.py $(LP_LAYOUT)/results/asap7/elmvale_csi/eco4/6_final.gds --out $@

.PHONY: eco4-layout
eco4-layout: $(ECO4)/final.def $(ECO4)/final.gds

# The stage's base-layer guard must stop on a copy of the low-power level with one fill cell moved.
.PHONY: eco4-base-fails
eco4-base-fails: $(ECO4_START)/6_final.odb
	rm -rf $(call eco4_variant_dirs,eco4-bad)
	mkdir -p $(LP_LAYOUT)/results/asap7/elmvale_csi/eco4-bad
	cp $(ECO4_START)/6_final.odb $(LP_LAYOUT)/results/asap7/elmvale_csi/eco4-bad/6_0_start.odb
	cp $(ECO4_START)/6_final.sdc $(LP_LAYOUT)/results/asap7/elmvale_csi/eco4-bad/6_0_start.sdc
	$(ECO4_LAYOUT_MAKE) FLOW_VARIANT=eco4-bad run RUN_SCRIPT=$(abspath eco/eco3/base_fails.tcl) RUN_LOG_NAME_STEM=6_0_bad \
		$(eco4_stage_vars)
	grep -E 'guard stopped: .*ECO-0087' $(LP_LAYOUT)/logs/asap7/elmvale_csi/eco4-bad/6_0_bad.log

# B3's picture: the patch's own nets over the routed cells, and the spares that the stage log names as used.
doc/eco4_layout.png: $(ECO4)/final.def scripts/eco_picture.py
	python3 scripts/eco_picture.py --def $< --nets 'eco4_*' 'u_ingress.*_report_only_qn' --out $@ \
		--used 'u_ingress.shadow_report_only*' 'u_ingress.cfg_report_only*' \
		$$(grep -oE '\] spare_[a-z0-9_]+ \(' $(LP_LAYOUT)/logs/asap7/elmvale_csi/eco4/6_0_eco.log | tr -d '] (')

# HAND-MADE MUTANTS
# Each patch in eco/eco4/mutants changes B3's new logic, and the sign-off command's bench must fail on it. A mutant
# that survives fails the target unless a proof run first has shown that it changes no output: the active bit loaded
# at the copy's first entry (eco4-hand-mutant-proof).
ECO4_PROVED_MUTANTS = active_first_entry

.PHONY: eco4-hand-mutants
eco4-hand-mutants: $(ECO4)/design.json eco4-hand-mutant-proof
	mkdir -p $(ECO4)/checks
	set -o pipefail; python3 scripts/hand_mutants.py --design $< --config signoff/elmvale_csi_eco4.toml \
		$(foreach name,$(ECO4_PROVED_MUTANTS),--proved $(name)) \
		--work $(ECO4)/checks/hand_mutants $(sort $(wildcard eco/eco4/mutants/*.patch)) \
		| tee $(ECO4)/checks/hand_mutants.log

# B3'S PATCH NETS
# Every net that the patch made, rewired or tapped, with the paths through the two moved pins and the east port's
# hold, at SS and FF with B3's sign-off parasitics.
# The flops that moved at the two stripe boundaries and their old successors; a ? stands for each bracket.
ECO4_BOUNDARY_FLOPS = g_slice?10?.u_slice.g_lane?0?.u_lane.table_carry?10?* g_slice?10?.u_slice.g_lane?0?.u_lane.table_carry?11?* \
	g_slice?5?.u_slice.g_lane?1?.u_lane.table_sum?8?* g_slice?5?.u_slice.g_lane?0?.u_lane.table_carry?10?*
ECO4_PATCH_NETS = eco4_* u_ingress.*_report_only_qn _05486_ _09055_ _10552_ _10555_ _10707_ _11732_ net374 net410 \
	net1193 net2442 net2513 $(foreach flop,$(ECO4_BOUNDARY_FLOPS),pin:$(flop)/SI) pin:scan_out_buffer_2/A \
	pin:scan_out_buffer_3/A
ECO4_PATCH_THROUGH = _47720_/B rebuffer1193/A

.PHONY: eco4-patch-nets eco4-patch-nets-before
eco4-patch-nets:
	for corner in SS FF; do \
		$(MAKE) --no-print-directory patch-nets PATCH_LEVEL=elmvale_csi_eco4 PATCH_CORNER=$$corner \
			PATCH_NETS='$(ECO4_PATCH_NETS)' PATCH_THROUGH='$(ECO4_PATCH_THROUGH)' PATCH_PORTS='res_*' || exit 1; \
	done

# The same paths and ports on the low-power level, for the comparison.
eco4-patch-nets-before:
	for corner in SS FF; do \
		$(MAKE) --no-print-directory patch-nets PATCH_LEVEL=elmvale_csi_lp PATCH_DEF=$(LP_DEF) PATCH_CORNER=$$corner \
			PATCH_NETS='_05486_ _09055_ _11732_ net1193' PATCH_THROUGH='$(ECO4_PATCH_THROUGH)' PATCH_PORTS='res_*' \
			|| exit 1; \
	done

# LANDING CHECKS
# The bench, mutants and coverage on B3's patched RTL. The landing checks do not run the stage, which needs the
# low-power level's routed database.
.PHONY: eco4-mutants
eco4-mutants: SIGNOFF_ARGS = --only lock,design,bench,mutants,coverage -j 4
eco4-mutants: eco4-sources
	$(call signoff_run,eco4-mutants,signoff/elmvale_csi_eco4.toml)

# RESULT COUNTS OF THE CASES
# Every case of the low-power level keeps its result count under B3. The old stimulus, which sent code 6 with bit 0
# set in three cases, must fail the same count under B3's model.
.PHONY: eco4-result-counts eco4-result-counts-fails
eco4-result-counts: $(ECO4)/design.json $(LP)/design.json
	python3 scripts/result_counts.py --old $(LP)/src --new $(ECO4)/src

eco4-result-counts-fails: $(ECO4)/design.json $(LP)/design.json
	! python3 scripts/result_counts.py --old $(LP)/src --new $(ECO4)/src --old-stimulus > $(ECO4)/result_counts_old.txt
	cat $(ECO4)/result_counts_old.txt
	grep -q '^FAIL result counts: 3 old cases change' $(ECO4)/result_counts_old.txt

# B3'S BENCH ON THE LOW-POWER RTL
# It must fail, and only in B3's new cases. On B3's own RTL it passes, which the check must reject.
ECO4_NEW_CASES = report_only_a report_only_b report_only_full

.PHONY: eco4-bench-on-lp eco4-bench-on-lp-fails
eco4-bench-on-lp: $(ECO4)/design.json $(LP)/design.json
	python3 scripts/bench_on_rtl.py --design $(ECO4)/design.json --rtl-design $(LP)/design.json \
		--config signoff/elmvale_csi_eco4.toml --work $(ECO4)/checks/bench_on_lp $(ECO4_NEW_CASES:%=--new-case %)

eco4-bench-on-lp-fails: $(ECO4)/design.json
	! python3 scripts/bench_on_rtl.py --design $(ECO4)/design.json --rtl-design $(ECO4)/design.json \
		--config signoff/elmvale_csi_eco4.toml --work $(ECO4)/checks/bench_on_eco4 $(ECO4_NEW_CASES:%=--new-case %) \
		> $(ECO4)/checks/bench_on_eco4.txt
	cat $(ECO4)/checks/bench_on_eco4.txt
	grep -q '^FAIL bench on RTL: test=index: passes although it runs report_only' $(ECO4)/checks/bench_on_eco4.txt
