# SPEED GRADE
# B1's function at 750 ps in B1's outline. Its sources are B1's with the grade's own patches, and it is
# synthesized, placed and routed afresh in a build folder of its own.

FAST = $(BUILD)/fast
FAST_PATCHES = $(ECO2_PATCHES) $(sort $(wildcard fast/*.patch))
FAST_SDC = constraints/fast/flow.sdc
FAST_CONFIG = flow/fast/config.mk
FAST_FLOORPLAN = flow/fast/floorplan.mk
FAST_LAYOUT = $(FAST)/layout
FAST_RESULTS = $(FAST_LAYOUT)/results/asap7/elmvale_csi/base
FAST_DEF = $(FAST_LAYOUT)/final.def
FAST_NETLIST = $(FAST)/synth/elmvale_csi.v

.PHONY: fast-sources fast-synth fast-place fast-cts fast-grt fast-layout fast-timing

# SOURCES
$(FAST)/design.json: $(call content_stamp,fast_sources,$(ECO_SOURCE_FILES) $(FAST_PATCHES))
	rm -rf $(FAST)/src
	mkdir -p $(FAST)/src
	cp -r $(ECO_SOURCES) $(FAST)/src/
	for patch in $(FAST_PATCHES); do \
		patch -d $(FAST)/src -p1 --fuzz=0 --no-backup-if-mismatch -s < $$patch || exit 1; \
	done
	cd $(FAST)/src && python3 tests/gen_cases.py > gen_cases.log
	python3 scripts/level_design.py $(FAST)/src --period-ns 0.75 --flow-config $(FAST_CONFIG) \
		--flow-sdc $(FAST_SDC) > $@

fast-sources: $(FAST)/design.json

# SYNTHESIS AND LAYOUT
FAST_MAKE = $(MAKE) --no-print-directory BUILD=$(FAST) RTL="$(call level_rtl,fast)" SYNTH_SDC=$(FAST_SDC) \
	LAYOUT_DIR=$(FAST_LAYOUT) SYNTH_NETLIST=$(FAST_NETLIST) FLOW_SDC=$(FAST_SDC) LAYOUT_CONFIG=$(FAST_CONFIG) \
	LAYOUT_FLOORPLAN=$(FAST_FLOORPLAN) LAYOUT_PLACE_INPUTS=$(FAST_CONFIG)

fast-synth: $(FAST)/design.json
	$(FAST_MAKE) synth

fast-place: fast-synth
	$(FAST_MAKE) layout-place

fast-cts: fast-synth
	$(FAST_MAKE) layout-cts

fast-grt: fast-synth
	$(FAST_MAKE) layout-grt

fast-layout: fast-synth
	$(FAST_MAKE) layout

fast-timing: fast-synth
	$(FAST_MAKE) layout-timing LAYOUT_TIMING_STAGE=$(FAST_TIMING_STAGE)

FAST_TIMING_STAGE ?= 3_place

# OWN CHECKS OF THE GRADE
# A0's checks on the grade's routed DEF, its scan report, its patched RTL and layout netlist, and the parasitics of
# its sign-off run at every corner, timed with the grade's own functional constraints. The checks keep their stamps
# apart, because they see the grade's RTL beside the released synthesis constraints, and stamps written from that
# would restart the grade's synthesis.
FAST_SIGNOFF_RUN ?= elmvale_csi_fast
FAST_PARASITICS ?= $(BUILD)/signoff/$(FAST_SIGNOFF_RUN)/parasitics
FAST_FUNC_SDC = constraints/fast/func.sdc
FAST_PERIOD_PS = 750
FAST_CHECKS = $(FAST)/checks
FAST_SCAN_REPORT = $(FAST_LAYOUT)/reports/asap7/elmvale_csi/base/scan_chains.txt
FAST_LAYOUT_NETLIST = $(FAST_RESULTS)/6_final.v
FAST_LEVEL_CHECKS = scan-shift reset-known vt-mix clock-tree-corners

FAST_CHECK_MAKE = $(MAKE) --no-print-directory CHECK_DEF=$(FAST_DEF) CHECKS_DIR=$(FAST_CHECKS) \
	STAMP_DIR=$(FAST_CHECKS)/stamps SCAN_REPORT=$(FAST_SCAN_REPORT) CLOCK_DEF=$(FAST_DEF) \
	CLOCK_PARASITICS=$(FAST_PARASITICS) CLOCK_SDC=$(FAST_FUNC_SDC) CLOCK_PERIOD_PS=$(FAST_PERIOD_PS) \
	RTL="$(call level_rtl,fast)" RESET_NETLIST=$(FAST_LAYOUT_NETLIST)

.PHONY: fast-checks fast-checks-fails fast-layout-check fast-layout-check-fails

fast-checks:
	status=0; \
	for check in $(FAST_LEVEL_CHECKS) fast-layout-check; do \
		$(FAST_CHECK_MAKE) $$check || status=1; \
	done; \
	exit $$status

fast-checks-fails:
	status=0; \
	for check in clock-tree-corners-fails fast-layout-check-fails; do \
		$(FAST_CHECK_MAKE) $$check || status=1; \
	done; \
	exit $$status

# FOOTPRINT AND FLOORPLAN
# The grade keeps B1's die, core, macro places, pins and supply pins, so the floorplan check compares them with B1's
# routed DEF. Its utilization at the floorplan is reported, not held to the released sizing target. Give
# FAST_CHECK_DEF the placed DEF to check before routing.
FAST_REFERENCE_DEF ?= $(BUILD)/eco2/final.def
FAST_FLOORPLAN_DEF ?= $(FAST_RESULTS)/2_floorplan.def
FAST_CHECK_DEF ?= $(FAST_DEF)

# Words: DEF of the grade.
define fast_floorplan_check
	python3 scripts/check_floorplan.py --config flow/config.mk --settings $(FAST_LAYOUT)/floorplan.mk \
		--pin-order flow/pin_order.txt --floorplan $(FAST_FLOORPLAN_DEF) --placed $(1) \
		--reference-def $(FAST_REFERENCE_DEF) --report-utilization $(foreach lef,$(LAYOUT_LEFS),--lef $(lef))
endef

fast-layout-check:
	$(call fast_floorplan_check,$(FAST_CHECK_DEF))

# A copy with the first macro one site (54 units) to the east, sinr_data[0] one M4 track (48 units) to the north and
# scan_in[0] one M5 track to the east. The moved pins lie within the pin tolerance of the released check, so only
# the comparison with B1 finds them.
FAST_BAD = $(FAST_CHECKS)/floorplan_damaged

fast-layout-check-fails:
	mkdir -p $(FAST_BAD)
	awk '/^COMPONENTS /, /^END COMPONENTS/ { \
			if (!moved && $$3 == "fakeram_256x64") { $$7 += 54; moved = 1 } } \
		/^PINS /, /^END PINS/ { \
			if ($$1 == "-") pin = $$2; \
			else if (pin == "sinr_data[0]" && $$2 == "FIXED") $$5 += 48; \
			else if (pin == "scan_in[0]" && $$2 == "FIXED") $$4 += 48 } \
		{ print }' $(FAST_CHECK_DEF) > $(FAST_BAD)/layout.def
	test $$(diff $(FAST_CHECK_DEF) $(FAST_BAD)/layout.def | grep -c '^>') -eq 3
	$(call fast_floorplan_check,$(FAST_BAD)/layout.def) > $(FAST_BAD)/check.log; \
		status=$$?; grep -E '^(FAIL|pass .*against)' $(FAST_BAD)/check.log; test $$status -ne 0
	grep -q '^pass pins: ' $(FAST_BAD)/check.log
	grep -q '^FAIL macros against the reference: 1 of 10 macros differ' $(FAST_BAD)/check.log
	grep -q '^FAIL pins against the reference: 2 of 137 pins differ' $(FAST_BAD)/check.log
	grep -q '^FAIL scan ports against the reference: 1 difference' $(FAST_BAD)/check.log
	grep -q '^pass outline against the reference' $(FAST_BAD)/check.log

# EARLY SIGN-OFF
# The landing checks run the sign-off command's early checks on the grade's synthesized netlist.
.PHONY: fast-early

fast-early: SIGNOFF_ARGS = --early $(FAST_NETLIST)
fast-early: fast-synth
	$(call signoff_run,fast-early,signoff/elmvale_csi_fast.toml)

# PICTURES
# The placed picture colours each unit's registers, since the viewer draws no cells of a placed DEF here.
doc/fast_placed.png: $(FAST_RESULTS)/3_place.def scripts/placement_picture.py
	python3 scripts/placement_picture.py --def $< --out $@

doc/fast_layout.png: $(FAST_DEF)
	$(PICTURE)
