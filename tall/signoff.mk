# OWN CHECKS OF THE TALL LEVEL
# The compact level's rules on the tall layout, its scan report, routed netlist, RTL and sign-off parasitics, with B3's
# reset strobe and the low-power level as the reference for the clock arrival, the SRAM-pin hold and the power. The
# floorplan, footprint and spare checks of the level's own outline are in tall/checks.mk.
TALL_CHECKS ?= $(TALL)/checks
TALL_ROUTED_NETLIST = $(TALL_RESULTS)/6_final.v
TALL_PARASITICS ?= $(BUILD)/signoff/$(TALL_SIGNOFF_RUN)/parasitics
LP_PARASITICS ?= $(BUILD)/signoff/$(LP_SIGNOFF_RUN)/parasitics
TALL_THREADS ?= 4

TALL_CHECK_MAKE = $(TALL_MAKE) COMPACT_CHECKS=$(TALL_CHECKS) COMPACT_RESET_STROBE=result_strobe \
	COMPACT_OWN_CHECKS=compact-clock-arrival \
	COMPACT_OWN_FAILS="compact-reset-known-fails compact-clock-arrival-fails"

TALL_GATE_MAKE = $(MAKE) --no-print-directory LP_ROUTED_NETLIST=$(TALL_ROUTED_NETLIST) \
	LP_GATE_NETLIST=$(TALL_ROUTED_NETLIST) LP_GATE_DIR=$(TALL_CHECKS)/gate_enables

TALL_OWN_CHECKS = tall-layout-check tall-footprint tall-spares tall-level-checks tall-gate-enables \
	tall-gate-enable-timing tall-macro-hold tall-power
TALL_OWN_FAILS = tall-layout-check-fails tall-footprint-fails tall-spares-fails tall-level-checks-fails \
	tall-gate-enables-fails tall-macro-hold-fails tall-power-fails

.PHONY: tall-own-checks tall-own-checks-fails tall-level-checks tall-level-checks-fails tall-gate-enables \
	tall-gate-enables-fails tall-gate-enable-timing tall-macro-hold tall-macro-hold-fails

tall-own-checks tall-own-checks-fails:
	status=0; \
	for check in $(if $(filter %-fails,$@),$(TALL_OWN_FAILS),$(TALL_OWN_CHECKS)); do \
		$(MAKE) --no-print-directory $$check || status=1; \
	done; \
	exit $$status

# Scan shift, reset, Vt mix and the clock tree at three corners, and the clock arrival beside the low-power level.
tall-level-checks:
	$(TALL_CHECK_MAKE) compact-checks

tall-level-checks-fails:
	$(TALL_CHECK_MAKE) compact-checks-fails

tall-gate-enables tall-gate-enables-fails:
	$(TALL_GATE_MAKE) $(patsubst tall-%,lp-%,$@)

tall-gate-enable-timing:
	$(GATE_TIMING_MAKE) gate-enable-timing GATE_TIMING_DEF=$(TALL_DEF) GATE_TIMING_RUN=$(TALL_SIGNOFF_RUN) \
		GATE_TIMING_LABEL=tall GATE_TIMING_DIR=$(BUILD)/gate-enable-timing/$(TALL_SIGNOFF_RUN)

# HOLD AT THE SRAM PINS
# Printed beside the low-power level, whose reports are made first.
TALL_HOLD_DIR ?= $(BUILD)/macro-hold/tall

tall-macro-hold:
	$(HOLD_MAKE) macro-hold LEVEL_DEF=$(LP_DEF) LEVEL_PARASITICS=$(LP_PARASITICS) HOLD_DIR=$(LP_HOLD_DIR) \
		HOLD_LABEL=lp HOLD_THREADS=$(TALL_THREADS)
	$(HOLD_MAKE) macro-hold LEVEL_DEF=$(TALL_DEF) LEVEL_PARASITICS=$(TALL_PARASITICS) HOLD_DIR=$(TALL_HOLD_DIR) \
		HOLD_LABEL=tall HOLD_REFERENCE=$(LP_HOLD_DIR) HOLD_REFERENCE_LABEL=lp HOLD_THREADS=$(TALL_THREADS)

tall-macro-hold-fails:
	$(HOLD_MAKE) macro-hold-fails LEVEL_DEF=$(TALL_DEF) LEVEL_PARASITICS=$(TALL_PARASITICS) \
		HOLD_BAD_DIR=$(TALL_HOLD_DIR)/damaged HOLD_THREADS=$(TALL_THREADS)

# POWER AND DROP ON THE WORKLOAD
# The figures of the low-power and tall sign-off runs side by side, as B3's are read.
TALL_POWER_DIR ?= $(TALL_CHECKS)/power
TALL_POWER_REPORT ?= $(BUILD)/signoff/$(TALL_SIGNOFF_RUN)/report.json

.PHONY: tall-power tall-power-fails

tall-power tall-power-fails: export ECO4_POWER_TABLE = $(eco4_power_table)

tall-power:
	mkdir -p $(TALL_POWER_DIR)
	set -o pipefail; python3 -c "$$ECO4_POWER_TABLE" "$(ECO4_POWER_FIGURES)" lp=$(ECO4_POWER_REFERENCE) \
		tall=$(TALL_POWER_REPORT) | tee $(TALL_POWER_DIR)/power.txt

tall-power-fails:
	$(MAKE) --no-print-directory eco4-power-fails ECO4_POWER_REPORT=$(TALL_POWER_REPORT) \
		ECO4_POWER_DIR=$(TALL_POWER_DIR)

# The landing checks have no routed netlist, so they read one written from the placed DEF.
.PHONY: tall-gate-enables-placed
tall-gate-enables-placed:
	$(MAKE) --no-print-directory lp-gate-enables-placed LP_PLACED_DEF=$(TALL_PLACED_DEF) \
		LP_GATE_DIR=$(TALL_CHECKS)/gate_enables_placed
