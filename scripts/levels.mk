# ECO LEVELS AGAINST THEIR START
# Each ECO may add or move 200 cells against the routed level it starts from. B1 against A0 carries
# both ECOs, so it is held to twice that. The routed DEFs are taken as they stand, and a missing one
# fails its comparison.
LEVELS_DIR ?= $(CHECKS_DIR)/levels
LEVEL_CELL_LIMIT = 200
LEVEL_A0_DEF ?= $(FINAL_DEF)
LEVEL_ECO1_DEF ?= $(BUILD)/eco1/final.def
LEVEL_ECO2_DEF ?= $(BUILD)/eco2/final.def

.PHONY: compare-levels compare-levels-fails

# Words: label, start DEF, end DEF, limit on added and moved cells, report name.
define compare_levels
{ python3 scripts/compare_levels.py --name '$(1)' --start $(2) --end $(3) --max-changed $(4) \
	$(foreach lef,$(LAYOUT_LEFS),--lef $(lef)) > $(LEVELS_DIR)/$(5).txt; \
	status=$$?; grep -E '^(PASS|FAIL)' $(LEVELS_DIR)/$(5).txt; test $$status -eq 0; }
endef

compare-levels:
	mkdir -p $(LEVELS_DIR)
	status=0; \
	$(call compare_levels,A0 to eco1,$(LEVEL_A0_DEF),$(LEVEL_ECO1_DEF),$(LEVEL_CELL_LIMIT),a0_to_eco1) \
		|| status=1; \
	$(call compare_levels,eco1 to eco2,$(LEVEL_ECO1_DEF),$(LEVEL_ECO2_DEF),$(LEVEL_CELL_LIMIT),eco1_to_eco2) \
		|| status=1; \
	$(call compare_levels,A0 to eco2,$(LEVEL_A0_DEF),$(LEVEL_ECO2_DEF),$$(( 2 * $(LEVEL_CELL_LIMIT) )),a0_to_eco2) \
		|| status=1; \
	exit $$status

# A copy of eco2 with the clock root buffer one site (54 units) to the east and sinr_data[0] one M4
# track (48 units) to the north must fail on exactly those two against eco1. A copy with one wire cut
# short must fail as unparsed.
LEVELS_BAD = $(LEVELS_DIR)/damaged

compare-levels-fails:
	mkdir -p $(LEVELS_BAD)
	awk '/^COMPONENTS /, /^END COMPONENTS/ { \
			if ($$2 == "clkbuf_0_clk") for (i = 3; i < NF; i++) if ($$i == "(") { $$(i + 1) += 54; break } } \
		/^PINS /, /^END PINS/ { \
			if ($$1 == "-") pin = $$2; else if (pin == "sinr_data[0]" && $$2 == "FIXED") $$5 += 48 } \
		{ print }' $(LEVEL_ECO2_DEF) > $(LEVELS_BAD)/moved.def
	test $$(diff $(LEVEL_ECO2_DEF) $(LEVELS_BAD)/moved.def | grep -c '^>') -eq 2
	! $(call compare_levels,eco1 to moved eco2,$(LEVEL_ECO1_DEF),$(LEVELS_BAD)/moved.def,$(LEVEL_CELL_LIMIT),damaged/moved)
	grep -q '^FAIL clock tree: 1 of [0-9]* tree cells differ' $(LEVELS_BAD)/moved.txt
	grep -q '^  tree cell clkbuf_0_clk ' $(LEVELS_BAD)/moved.txt
	grep -q '^FAIL pins: 1 of [0-9]* pins differ' $(LEVELS_BAD)/moved.txt
	grep -q '^  pin sinr_data\[0\] place' $(LEVELS_BAD)/moved.txt
	grep -q '^PASS outline' $(LEVELS_BAD)/moved.txt
	grep -q '^PASS cells: .* 1 moved' $(LEVELS_BAD)/moved.txt
	awk '/^NETS / { nets = 1 } nets && !done && $$1 == "NEW" && $$NF == ")" { $$NF = ""; done = 1 } { print }' \
		$(LEVEL_ECO2_DEF) > $(LEVELS_BAD)/cut.def
	! $(call compare_levels,eco1 to cut eco2,$(LEVEL_ECO1_DEF),$(LEVELS_BAD)/cut.def,$(LEVEL_CELL_LIMIT),damaged/cut)
	grep -q '^FAIL levels eco1 to cut eco2: .*cut.def:[0-9]*: unparsed wire' $(LEVELS_BAD)/cut.txt

# THE SPEED GRADE AGAINST B1
# The grade is a new layout in B1's slot, so only the footprint is compared: outline, every pin's shape, layer,
# place and order, the macros' places and orientations, the supply pins and the scan ports. Any difference fails.
LEVEL_FAST_DEF ?= $(FAST_DEF)

.PHONY: compare-levels-fast compare-levels-fast-fails

# Words: label, reference DEF, DEF of the grade, report name.
define compare_footprint
{ python3 scripts/compare_levels.py --footprint --name '$(1)' --start $(2) --end $(3) \
	$(foreach lef,$(LAYOUT_LEFS),--lef $(lef)) > $(LEVELS_DIR)/$(4).txt; \
	status=$$?; grep -E '^(PASS|FAIL)' $(LEVELS_DIR)/$(4).txt; test $$status -eq 0; }
endef

compare-levels-fast:
	mkdir -p $(LEVELS_DIR)
	$(call compare_footprint,eco2 to fast,$(LEVEL_ECO2_DEF),$(LEVEL_FAST_DEF),eco2_to_fast)

# A copy of the grade with sinr_data[0] one M4 track (48 units) to the north, the first macro flipped, the first
# M9 shape of VSS one M9 track (80 units) to the east and scan_out[7] one M5 track (48 units) to the east must fail
# on exactly those. A copy whose die is one site wider must fail on the outline.
LEVELS_FAST_BAD = $(LEVELS_DIR)/fast_damaged

compare-levels-fast-fails:
	mkdir -p $(LEVELS_FAST_BAD)
	awk '/^COMPONENTS /, /^END COMPONENTS/ { \
			if (!flipped && $$3 == "fakeram_256x64") { $$10 = ($$10 == "N" ? "FN" : "N"); flipped = 1 } } \
		/^PINS /, /^END PINS/ { \
			if ($$1 == "-") { pin = $$2; shape = 0 } \
			else if (pin == "sinr_data[0]" && $$2 == "FIXED") $$5 += 48; \
			else if (pin == "scan_out[7]" && $$2 == "FIXED") $$4 += 48; \
			else if (pin == "VSS" && $$2 == "LAYER" && $$3 == "M9" && !shape++) { $$5 += 80; $$9 += 80 } } \
		{ print }' $(LEVEL_FAST_DEF) > $(LEVELS_FAST_BAD)/moved.def
	test $$(diff $(LEVEL_FAST_DEF) $(LEVELS_FAST_BAD)/moved.def | grep -c '^>') -eq 4
	! $(call compare_footprint,eco2 to damaged fast,$(LEVEL_ECO2_DEF),$(LEVELS_FAST_BAD)/moved.def,fast_damaged/moved)
	grep -q '^PASS outline' $(LEVELS_FAST_BAD)/moved.txt
	grep -q '^FAIL pins: 3 of [0-9]* pins differ$$' $(LEVELS_FAST_BAD)/moved.txt
	grep -q '^  pin sinr_data\[0\] place' $(LEVELS_FAST_BAD)/moved.txt
	grep -q '^  pin scan_out\[7\] place' $(LEVELS_FAST_BAD)/moved.txt
	grep -q '^  pin VSS layer or shape' $(LEVELS_FAST_BAD)/moved.txt
	grep -q '^FAIL macros: 1 of 10 macros differ' $(LEVELS_FAST_BAD)/moved.txt
	grep -q '^FAIL supply pins: 1 difference' $(LEVELS_FAST_BAD)/moved.txt
	grep -q '^FAIL scan ports: 1 difference' $(LEVELS_FAST_BAD)/moved.txt
	awk '$$1 == "DIEAREA" { $$7 += 54 } { print }' $(LEVEL_FAST_DEF) > $(LEVELS_FAST_BAD)/wide.def
	test $$(diff $(LEVEL_FAST_DEF) $(LEVELS_FAST_BAD)/wide.def | grep -c '^>') -eq 1
	! $(call compare_footprint,eco2 to wide fast,$(LEVEL_ECO2_DEF),$(LEVELS_FAST_BAD)/wide.def,fast_damaged/wide)
	grep -q '^FAIL outline: die ' $(LEVELS_FAST_BAD)/wide.txt

# CHECKSUMS OF THE LEVELS
# SHA-256 sums of each level's routed DEF and final GDS, for the release record. A GDS whose dates are
# not cleared, or a missing file, fails. Add eco3 to CHECKSUM_LEVELS once B2 is laid out.
CHECKSUM_LEVELS ?= a0 eco1 eco2 fast
CHECKSUM_FILES_a0 = $(FINAL_DEF) $(FINAL_GDS)
CHECKSUM_FILES_eco1 = $(LEVEL_ECO1_DEF) $(BUILD)/eco1/final.gds
CHECKSUM_FILES_eco2 = $(LEVEL_ECO2_DEF) $(BUILD)/eco2/final.gds
CHECKSUM_FILES_eco3 = $(BUILD)/eco3/final.def $(BUILD)/eco3/final.gds
CHECKSUM_FILES_fast = $(FAST_DEF) $(FAST_LAYOUT)/final.gds
# A0 with the flow's own GDS, for the failing demonstration
CHECKSUM_FILES_a0-dated = $(FINAL_DEF) $(LAYOUT_RESULTS)/6_final.gds

.PHONY: layout-checksums layout-checksums-fails

layout-checksums:
	set -o pipefail; status=0; \
	$(foreach level,$(CHECKSUM_LEVELS),\
		python3 scripts/gds_dates.py --check $(word 2,$(CHECKSUM_FILES_$(level))) || status=1; \
		sha256sum $(CHECKSUM_FILES_$(level)) | sed 's/^/$(level) /' || status=1;) \
	exit $$status

layout-checksums-fails:
	! $(MAKE) --no-print-directory layout-checksums CHECKSUM_LEVELS=a0-dated
