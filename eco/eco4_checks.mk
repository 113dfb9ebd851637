# OWN CHECKS OF B3
# The low-power level's own checks on B3's routed DEF, scan report, routed netlist, RTL and sign-off parasitics.
# B3 is laid out in a variant folder of the low-power layout.
ECO4_CHECKS ?= $(ECO4)/checks
ECO4_DEF ?= $(ECO4)/final.def
ECO4_GDS ?= $(ECO4)/final.gds
ECO4_RESULTS ?= $(LP_LAYOUT)/results/asap7/elmvale_csi/eco4
ECO4_SCAN_REPORT ?= $(LP_LAYOUT)/reports/asap7/elmvale_csi/eco4/scan_chains.txt
ECO4_ROUTED_NETLIST ?= $(ECO4_RESULTS)/6_final.v
ECO4_RTL ?= $(call level_rtl,eco4)
ECO4_SIGNOFF_RUN ?= elmvale_csi_eco4
ECO4_PARASITICS ?= $(BUILD)/signoff/$(ECO4_SIGNOFF_RUN)/parasitics
ECO4_THREADS ?= 4

# B3's subband pass gives res_valid the masked strobe, so the reset demonstration looks for that name.
ECO4_SUBBAND_PASS ?= $(ECO4)/src/rtl/subband_pass.sv
ECO4_RESET_STROBE ?= result_strobe

# The compact level's rules with the low-power level's settings. The floorplan check reads the low-power floorplan
# and holds B3's pins to the low-power routed DEF, which B3 keeps as it is. The spare report and the clock arrival
# beside another level are left out: B3 takes two spare flops and some spare gates by design, and the level
# comparison holds its clock tree to the low-power level's cell by cell.
ECO4_LP_MAKE = $(LP_MAKE) COMPACT_CHECKS=$(ECO4_CHECKS) COMPACT_CHECK_DEF=$(ECO4_DEF) COMPACT_CLOCK_DEF=$(ECO4_DEF) \
	COMPACT_SCAN_REPORT=$(ECO4_SCAN_REPORT) COMPACT_RESET_NETLIST=$(ECO4_ROUTED_NETLIST) COMPACT_RTL="$(ECO4_RTL)" \
	COMPACT_PARASITICS=$(ECO4_PARASITICS) COMPACT_REFERENCE_DEF=$(LP_DEF) COMPACT_SUBBAND_PASS=$(ECO4_SUBBAND_PASS) \
	COMPACT_RESET_STROBE=$(ECO4_RESET_STROBE)

ECO4_GATE_MAKE = $(MAKE) --no-print-directory LP_ROUTED_NETLIST=$(ECO4_ROUTED_NETLIST) \
	LP_GATE_NETLIST=$(ECO4_ROUTED_NETLIST) LP_GATE_DIR=$(ECO4_CHECKS)/gate_enables

.PHONY: eco4-checks eco4-checks-fails eco4-gate-enables eco4-gate-enables-fails eco4-macro-hold \
	eco4-macro-hold-fails

eco4-checks:
	status=0; \
	$(ECO4_LP_MAKE) compact-checks COMPACT_OWN_CHECKS=compact-layout-check || status=1; \
	for check in eco4-gate-enables eco4-gate-enable-timing eco4-macro-hold; do \
		$(MAKE) --no-print-directory $$check || status=1; \
	done; \
	exit $$status

eco4-checks-fails:
	status=0; \
	$(ECO4_LP_MAKE) compact-checks-fails \
		COMPACT_OWN_FAILS="compact-reset-known-fails compact-layout-check-fails" || status=1; \
	for check in eco4-gate-enables-fails eco4-macro-hold-fails; do \
		$(MAKE) --no-print-directory $$check || status=1; \
	done; \
	exit $$status

eco4-gate-enables eco4-gate-enables-fails:
	$(ECO4_GATE_MAKE) $(patsubst eco4-%,lp-%,$@)

# The SRAM gates' enables, timed from B3's sign-off parasitics as the low-power level's are.
.PHONY: eco4-gate-enable-timing
eco4-gate-enable-timing:
	$(GATE_TIMING_MAKE) gate-enable-timing GATE_TIMING_DEF=$(ECO4_DEF) GATE_TIMING_RUN=$(ECO4_SIGNOFF_RUN) \
		GATE_TIMING_LABEL=eco4 GATE_TIMING_DIR=$(BUILD)/gate-enable-timing/$(ECO4_SIGNOFF_RUN)

# HOLD AT THE SRAM PINS
# Printed beside the low-power level, whose reports are made first.
ECO4_HOLD_DIR ?= $(BUILD)/macro-hold/eco4
ECO4_HOLD_BAD ?= $(ECO4_HOLD_DIR)/damaged

eco4-macro-hold:
	$(HOLD_MAKE) lp-macro-hold HOLD_THREADS=$(ECO4_THREADS)
	$(HOLD_MAKE) macro-hold LEVEL_DEF=$(ECO4_DEF) LEVEL_PARASITICS=$(ECO4_PARASITICS) HOLD_DIR=$(ECO4_HOLD_DIR) \
		HOLD_LABEL=eco4 HOLD_REFERENCE=$(LP_HOLD_DIR) HOLD_REFERENCE_LABEL=lp HOLD_THREADS=$(ECO4_THREADS)

eco4-macro-hold-fails:
	$(HOLD_MAKE) macro-hold-fails LEVEL_DEF=$(ECO4_DEF) LEVEL_PARASITICS=$(ECO4_PARASITICS) \
		HOLD_BAD_DIR=$(ECO4_HOLD_BAD) HOLD_THREADS=$(ECO4_THREADS)

# AGAINST THE LOW-POWER LEVEL
# The footprint, as the low-power level's against the compact level's, and the metal-only comparison. The failing
# copies of the metal-only comparison rename and resize one of the two spare flops that B3 takes.
ECO4_LEVELS_DIR ?= $(ECO4_CHECKS)/levels
ECO4_SPARE_FLOP ?= spare_parser1_flop0
ECO4_FOOTPRINT = FOOTPRINT_REFERENCE=lp FOOTPRINT_REFERENCE_DEF=$(LP_DEF) FOOTPRINT_LEVEL=eco4 \
	FOOTPRINT_DEF=$(ECO4_DEF) LEVELS_DIR=$(ECO4_LEVELS_DIR)

.PHONY: compare-levels-eco4 compare-levels-eco4-fails

compare-levels-eco4: LEVELS_DIR = $(ECO4_LEVELS_DIR)
compare-levels-eco4:
	mkdir -p $(LEVELS_DIR)
	status=0; \
	$(MAKE) --no-print-directory compare-levels-fast $(ECO4_FOOTPRINT) || status=1; \
	$(call compare_metal,lp to eco4,$(LP_DEF),$(ECO4_DEF),lp_to_eco4_metal) || status=1; \
	exit $$status

compare-levels-eco4-fails:
	$(MAKE) --no-print-directory compare-levels-fast-fails $(ECO4_FOOTPRINT)
	$(MAKE) --no-print-directory compare-levels-metal-fails LEVELS_DIR=$(ECO4_LEVELS_DIR) LEVEL_ECO2_DEF=$(LP_DEF) \
		LEVEL_ECO3_DEF=$(ECO4_DEF) LEVEL_SPARE_FLOP=$(ECO4_SPARE_FLOP) LEVEL_METAL_START=lp LEVEL_METAL_END=eco4

# CHANGED MASKS
# Between the low-power level's GDS and B3's. The failing demonstration moves a cell in the low-power GDS.
ECO4_MASKS ?= $(ECO4)/changed_masks.txt
ECO4_MASKS_BAD ?= $(ECO4)/masks_damaged

.PHONY: eco4-changed-masks eco4-changed-masks-fails

eco4-changed-masks:
	$(call changed_masks,$(LP_LAYOUT)/final.gds,$(ECO4_GDS),$(ECO4_MASKS))

eco4-changed-masks-fails:
	$(MAKE) --no-print-directory changed-masks-fails MASKS_MOVED_FROM=$(LP_LAYOUT)/final.gds MASKS_BAD=$(ECO4_MASKS_BAD)

# POWER ON THE WORKLOAD
# The figures of the two sign-off runs' reports, side by side. A missing report, figure or total stops the table.
ECO4_POWER_DIR ?= $(ECO4_CHECKS)/power
ECO4_POWER_REFERENCE ?= $(BUILD)/signoff/$(LP_SIGNOFF_RUN)/report.json
ECO4_POWER_REPORT ?= $(BUILD)/signoff/$(ECO4_SIGNOFF_RUN)/report.json
ECO4_POWER_FIGURES = power_mw internal_power_mw switching_power_mw leakage_power_mw clock_power_mw \
	sequential_power_mw combinational_power_mw macro_power_mw workload_ns workload_energy_nj

define eco4_power_table
import json
import sys

names = sys.argv[1].split()
columns = []
for argument in sys.argv[2:]:
    label, path = argument.split("=", 1)
    try:
        with open(path) as stream:
            report = json.load(stream)
        values = [float(report["figures"][name]) for name in names]
        total = [item["text"] for item in report["checks"]["power"]["items"] if item["name"] == "total"]
        if len(total) != 1:
            raise ValueError("no total in the power check")
    except (OSError, ValueError, KeyError, TypeError) as error:
        print(f"FAIL power reading: {path}: {error!r}")
        sys.exit(1)
    print(f"{label}: {total[0]} (run {report['name']}, verdict {report['verdict']})")
    columns.append((label, values))

print(f"{'figure':<26}" + "".join(f"{label:>14}" for label, _ in columns) + f"{'difference':>14}")
for row, name in enumerate(names):
    values = [column[row] for _, column in columns]
    print(f"{name:<26}" + "".join(f"{value:>14.3f}" for value in values) + f"{values[-1] - values[0]:>+14.3f}")
endef

.PHONY: eco4-power eco4-power-fails

eco4-power eco4-power-fails: export ECO4_POWER_TABLE = $(eco4_power_table)

eco4-power:
	mkdir -p $(ECO4_POWER_DIR)
	set -o pipefail; python3 -c "$$ECO4_POWER_TABLE" "$(ECO4_POWER_FIGURES)" lp=$(ECO4_POWER_REFERENCE) \
		eco4=$(ECO4_POWER_REPORT) | tee $(ECO4_POWER_DIR)/power.txt

# A copy of B3's report whose total power figure has lost its name.
eco4-power-fails:
	mkdir -p $(ECO4_POWER_DIR)/damaged
	sed '0,/"power_mw":/s//"power_mW":/' $(ECO4_POWER_REPORT) > $(ECO4_POWER_DIR)/damaged/report.json
	test $$(diff $(ECO4_POWER_REPORT) $(ECO4_POWER_DIR)/damaged/report.json | grep -c '^>') -eq 1
	python3 -c "$$ECO4_POWER_TABLE" "$(ECO4_POWER_FIGURES)" lp=$(ECO4_POWER_REFERENCE) \
		eco4=$(ECO4_POWER_DIR)/damaged/report.json > $(ECO4_POWER_DIR)/damaged/check.log; \
		status=$$?; cat $(ECO4_POWER_DIR)/damaged/check.log; \
		test $$status -ne 0 && grep -q "^FAIL power reading: .*: KeyError('power_mw')" $(ECO4_POWER_DIR)/damaged/check.log
