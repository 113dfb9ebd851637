# Elmvale-CSI block build

SHELL := /bin/bash
.DEFAULT_GOAL := help

BUILD := build
LANE_GROUPS ?= 3
THREADS ?= 8
CONFIG := signoff/elmvale_csi.toml
RTL := $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")

# CONTENT STAMPS
# A stamp is rewritten only when the content of its inputs changes, so a fresh checkout, whose
# files all carry new dates, redoes no stage whose inputs are unchanged.
STAMP_DIR := $(BUILD)/stamps
content_stamp = $(shell python3 scripts/stamp.py $(STAMP_DIR)/$(1) $(2))

include tools/tools.mk
include tools/lp_equiv.mk
include flow/flow.mk
include scripts/checks.mk
include eco/eco.mk
include fast/fast.mk
include compact/compact.mk
include lp/lp.mk
include lp/checks.mk
include lp/hold.mk
include lp/gate_timing.mk
include lp/power.mk
include lp/proofs.mk
include eco/eco4.mk
include eco/eco4_proofs.mk
include eco/eco4_checks.mk
include tall/tall.mk
include tall/signoff.mk
include tall/checks.mk
include tall/proofs.mk
include scripts/levels.mk
include scripts/masks.mk
include scripts/report_times.mk
include scripts/environment.mk
include flow/handoff.mk

.PHONY: help cases model-test check-lock bench mutants coverage early ci ci-fails signoff signoff-run clean

help:
	@echo "make ci          the landing checks (bench, mutants, placement, equivalence, early sign-off)"
	@echo "make synth       synthesis at the slow corner"
	@echo "make place       floorplan, scan, global and detailed placement"
	@echo "make layout      clock tree, routing, fill and GDS, after placement"
	@echo "make signoff     A0, ECO 1, B1, B2, the speed grade, the compact and the low-power level, B3 and the tall level"
	@echo "                 from a clean checkout to GDS, the sign-off command and own checks"
	@echo "make eco3-layout  B2, the metal-only change on B1's routed database (eco3-trial tries it on a copy first)"
	@echo "make fast-layout  the speed grade at 750 ps, B1's RTL synthesized and laid out in B1's outline (build/fast)"
	@echo "make fast-checks  the speed grade's own checks (compare-levels-fast holds it to B1's footprint)"
	@echo "make compact-layout  B2's function laid out afresh in the 250.0 x 100.0 um die (build/compact)"
	@echo "make compact-congestion  the router's guides against the track supply, per layer, on the compact level"
	@echo "make compact-checks  the compact level's own checks"
	@echo "make lp-layout   the low-power level, B2's function with gated SRAM clocks in the compact die (build/lp)"
	@echo "make lp-checks   the low-power level's own checks (lp-gate-enables, compare-levels-lp and lp-macro-hold too)"
	@echo "make lp-gate-enable-timing  setup at SS and hold at FF of each SRAM clock gate's enable"
	@echo "make eco4-layout  B3, the metal-only change on the low-power level's routed database (eco4-trial tries it"
	@echo "                 on a copy first)"
	@echo "make tall-layout  B3's function laid out afresh in the 100.0 x 250.0 um die (build/tall)"
	@echo "make tall-own-checks  the tall level's own checks (tall-own-checks-fails gives their failing demonstrations)"
	@echo "make lp-power    the power reading of the compact level's sign-off run that the low-power level rests on"
	@echo "make lp-equiv-b2  the low-power netlist and SINR buffer proved equal to B2's RTL, the gates as enables"
	@echo "make handoff     the hand-off views of A0, B1, B2 and the speed grade (GDS, LEF, Liberty, netlist, SPEF, SDC) in"
	@echo "                 build/handoff"
	@echo "make mutant-proof  proofs that the two surviving mutants change no output (eco1-, eco2-, eco3-mutant-proof per level)"
	@echo "make eco3-hand-mutant-proof  the proof on B2's hand-made survivor, after its copy-window lemma (eco3-copy-lemma)"
	@echo "make eco4-hand-mutant-proof  the same for B3's survivor, after its lemma on the result strobe (eco4-copy-lemma)"

# TEST VECTORS
cases:
	python3 tests/gen_cases.py

model-test:
	python3 -m pytest -q tests/test_model.py

# SIGN-OFF GROUPS
check-lock:
	signoff lock

# The run's name is its output folder, and SIGNOFF_ARGS holds its options. A run that leaves any
# check failed fails here, whatever its verdict line says.
# Words: run name, configuration (the A0 one unless given).
define signoff_run
	mkdir -p $(BUILD)/signoff
	set -o pipefail; signoff run $(or $(2),$(CONFIG)) --out $(BUILD)/signoff/$(1) $(SIGNOFF_ARGS) 2>&1 \
		| tee $(BUILD)/signoff/$(1).log
	! grep -E '^(FAIL|ERROR) ' $(BUILD)/signoff/$(1).log
endef

bench: SIGNOFF_ARGS = --only lock,design,bench
bench:
	$(call signoff_run,bench)

mutants: SIGNOFF_ARGS = --only lock,design,bench,mutants,coverage -j 8
mutants:
	$(call signoff_run,mutants)

early: SIGNOFF_ARGS = --early $(PLACED_DEF)
early: $(PLACED_DEF)
	$(call signoff_run,early)

# WHOLE SIGN-OFF
# Every level is built first, so that a clean checkout is signed off from its own sources. The
# levels are run one after another, and each level's own checks follow its run, whether it passed
# or not, on its routed layout.
SIGNOFF_CORES ?= 8
LEVEL ?= elmvale_csi

signoff-run: SIGNOFF_ARGS = -j $(SIGNOFF_CORES) $(SIGNOFF_EXTRA)
signoff-run:
	$(call signoff_run,$(LEVEL),signoff/$(LEVEL).toml)

signoff: signoff-environment .WAIT layout eco-layout fast-layout compact-layout lp-layout eco4-layout tall-layout
	status=0; \
	$(MAKE) --no-print-directory signoff-run || status=1; \
	for check in $(OWN_CHECKS); do $(MAKE) --no-print-directory $$check CHECK_DEF=$(FINAL_DEF) || status=1; done; \
	for level in eco1 eco2; do \
		$(MAKE) --no-print-directory signoff-run LEVEL=elmvale_csi_$$level || status=1; \
		$(MAKE) --no-print-directory $$level-checks || status=1; \
	done; \
	$(MAKE) --no-print-directory signoff-run LEVEL=elmvale_csi_eco3 || status=1; \
	$(MAKE) -k --no-print-directory eco3-checks eco3-base-fails changed-masks changed-masks-fails || status=1; \
	$(MAKE) --no-print-directory compare-levels compare-levels-fails || status=1; \
	$(MAKE) --no-print-directory signoff-run LEVEL=elmvale_csi_fast || status=1; \
	for check in fast-checks fast-checks-fails compare-levels-fast compare-levels-fast-fails; do \
		$(MAKE) --no-print-directory $$check || status=1; \
	done; \
	$(MAKE) --no-print-directory signoff-run LEVEL=elmvale_csi_compact || status=1; \
	$(MAKE) -k --no-print-directory compact-checks compact-checks-fails || status=1; \
	$(MAKE) --no-print-directory signoff-run LEVEL=elmvale_csi_lp || status=1; \
	$(MAKE) -k --no-print-directory lp-checks lp-checks-fails lp-gate-enables lp-gate-enables-fails compare-levels-lp \
		compare-levels-lp-fails lp-macro-hold macro-hold-fails lp-gate-enable-timing lp-gate-enable-timing-fails \
		|| status=1; \
	$(MAKE) --no-print-directory signoff-run LEVEL=elmvale_csi_eco4 || status=1; \
	$(MAKE) -k --no-print-directory eco4-checks eco4-checks-fails eco4-base-fails compare-levels-eco4 \
		compare-levels-eco4-fails eco4-changed-masks eco4-changed-masks-fails eco4-power || status=1; \
	$(MAKE) --no-print-directory signoff-run LEVEL=elmvale_csi_tall || status=1; \
	$(MAKE) -k --no-print-directory tall-own-checks tall-own-checks-fails || status=1; \
	$(MAKE) --no-print-directory layout-checksums layout-checksums-fails || status=1; \
	exit $$status

clean:
	rm -rf $(BUILD)/*

# CONSTRAINT CHECK ON THE PLACED DESIGN
# Fails on an unconstrained endpoint, an unclocked register or loop, and on a constraint that
# matches nothing (the timer's warning STA-0xxx ... not found).
layout-constraints: layout-place
	$(LAYOUT_MAKE) run RUN_SCRIPT=$(abspath flow/check_constraints.tcl) LAYOUT_STAGE=3_place \
		RUN_LOG_NAME_STEM=3_place_constraints
	! grep -E '^\[?WARNING (STA|ORD)-[0-9]+.*(not found|matches nothing)' $(LAYOUT_LOGS)/3_place_constraints.log

# The check must fail on flow constraints that lose the east output budgets and name a missing pin.
layout-constraints-fails: layout-place
	mkdir -p $(LAYOUT_DIR)/bad
	grep -v 'east_outputs$$' $(FLOW_SDC) > $(LAYOUT_DIR)/bad/flow.sdc
	echo 'set_false_path -to [get_pins u_no_such_register/D]' >> $(LAYOUT_DIR)/bad/flow.sdc
	! $(LAYOUT_MAKE) run RUN_SCRIPT=$(abspath flow/check_constraints.tcl) LAYOUT_STAGE=3_place \
		RUN_LOG_NAME_STEM=3_place_constraints_bad FLOW_SDC=$(abspath $(LAYOUT_DIR)/bad/flow.sdc)
	grep -E 'WARNING (STA|ORD)-[0-9]+.*not found' $(LAYOUT_LOGS)/3_place_constraints_bad.log

# PLACED NETLIST AND ITS EQUIVALENCE
PLACED_NETLIST = $(LAYOUT_RESULTS)/3_place.v

$(PLACED_NETLIST): $(PLACED_DEF)
	$(LAYOUT_MAKE) run RUN_SCRIPT=$(abspath flow/write_netlist.tcl) LAYOUT_STAGE=3_place \
		RUN_LOG_NAME_STEM=3_place_netlist

equiv-placed: $(PLACED_NETLIST)
	$(MAKE) --no-print-directory equiv NETLIST=$(PLACED_NETLIST)

# LANDING CHECKS
# Each row is a step (a make target), the steps that it needs, the cores that it keeps busy on average and its peak
# memory in GB. A step starts once the steps that it needs have passed and its cores and memory fit beside the running
# steps, within the cores that nproc counts and the memory free at the start. Earlier rows start first. Steps that
# build or read one level's products form a chain, so that no two make processes build one target at once, and the
# chains of the levels run side by side. ECO 1, B1 and B2 share their sources, which are made before the bench and
# the early runs that read them. The recipes fix every thread count (synthesis, placement and equivalence at 8
# threads, the bench and mutants at 8 jobs, each early run at 2), whatever nproc gives, so the placed DEFs do not
# depend on the machine. Synthesis, placement and the mutants burst above their share of cores for a while.
CI_STEPS = \
	synth                       -                         2  1 \
	place                       synth                     4  2 \
	layout-audit                place                     1  1 \
	layout-constraints          layout-audit              1  1 \
	layout-check                layout-constraints        1  1 \
	scan-shift                  layout-check              2  1 \
	reset-known                 scan-shift                2  1 \
	vt-mix                      reset-known               1  1 \
	equiv-placed                vt-mix                    4  4 \
	early                       equiv-placed              2  4 \
	eco-sources                 -                         1  1 \
	eco-mutants                 eco-sources               4  6 \
	eco-early                   eco-sources               2  4 \
	compact-place               -                         4  2 \
	tall-place                  -                         4  2 \
	tall-layout-check           tall-place                1  1 \
	tall-footprint              tall-layout-check         1  1 \
	tall-spares                 tall-footprint            1  1 \
	tall-gate-enables-placed    tall-spares               1  1 \
	tall-early                  tall-gate-enables-placed  2  4 \
	compact-early               compact-place             2  4 \
	compact-layout-check-placed compact-early,place       1  1 \
	lp-place                    -                         4  2 \
	lp-gate-enables-placed      lp-place                  1  1 \
	lp-early                    lp-gate-enables-placed    2  4 \
	lp-layout-check-placed      lp-early,compact-place    1  1 \
	lp-equiv-b2                 lp-place,compact-place    4  6 \
	lp-mutants                  lp-place                  4  2 \
	eco4-mutants                -                         4  2 \
	mutants                     -                         4  6 \
	fast-early                  -                         2  4 \
	model-test                  -                         1  1

# Left to its default, an early run started its six timing runs at once.
CI_EARLY_JOBS = 2
early eco1-early eco2-early eco3-early fast-early compact-early tall-early: SIGNOFF_ARGS += -j $(CI_EARLY_JOBS)

# The stamps under build/stamps are written when make reads this file, before the first step starts, so the steps'
# own make runs find them current and write none of them.
ci:
	python3 scripts/run_steps.py --logs $(BUILD)/ci $(CI_STEPS)

# A step that cannot be made fails, and a step that needs it fails unrun.
ci-fails:
	! python3 scripts/run_steps.py --logs $(BUILD)/ci-fails ci-no-such-step - 1 1 model-test ci-no-such-step 1 1 \
		help - 1 1 > $(BUILD)/ci-fails.log
	cat $(BUILD)/ci-fails.log
	grep -q '=== ci-no-such-step: FAIL' $(BUILD)/ci-fails.log
	grep -q '=== model-test: FAIL (not run: ci-no-such-step failed)' $(BUILD)/ci-fails.log
	grep -q '=== help: PASS' $(BUILD)/ci-fails.log
	grep -q '^1 passed, 2 failed$$' $(BUILD)/ci-fails.log
