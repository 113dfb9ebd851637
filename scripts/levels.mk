# ECO LEVELS AGAINST THEIR START
# Each ECO may add or move 200 cells against the routed level it starts from. B1 against A0 carries
# both ECOs, so it is held to twice that. B2 is a metal-only change on B1, so it may add, remove, move or
# resize no cell at all, fill included, and a spare it renames must keep its master, place and clock leaf.
# The routed DEFs are taken as they stand, and a missing one fails its comparison.
LEVELS_DIR ?= $(CHECKS_DIR)/levels
LEVEL_CELL_LIMIT = 200
LEVEL_A0_DEF ?= $(FINAL_DEF)
LEVEL_ECO1_DEF ?= $(BUILD)/eco1/final.def
LEVEL_ECO2_DEF ?= $(BUILD)/eco2/final.def
LEVEL_ECO3_DEF ?= $(BUILD)/eco3/final.def

.PHONY: compare-levels compare-levels-fails compare-levels-metal-fails

# Words: label, start DEF, end DEF, limit on added and moved cells, report name.
define compare_levels
{ python3 scripts/compare_levels.py --name '$(1)' --start $(2) --end $(3) --max-changed $(4) \
	$(foreach lef,$(LAYOUT_LEFS),--lef $(lef)) > $(LEVELS_DIR)/$(5).txt; \
	status=$$?; grep -E '^(PASS|FAIL)' $(LEVELS_DIR)/$(5).txt; test $$status -eq 0; }
endef

# Words: label, start DEF, end DEF, report name.
define compare_metal
{ python3 scripts/compare_levels.py --metal-only --name '$(1)' --start $(2) --end $(3) \
	$(foreach lef,$(LAYOUT_LEFS),--lef $(lef)) > $(LEVELS_DIR)/$(4).txt; \
	status=$$?; grep -E '^(PASS|FAIL)' $(LEVELS_DIR)/$(4).txt; test $$status -eq 0; }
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
	$(call compare_metal,eco2 to eco3,$(LEVEL_ECO2_DEF),$(LEVEL_ECO3_DEF),eco2_to_eco3) || status=1; \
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
	$(MAKE) --no-print-directory compare-levels-metal-fails

# Copies of eco3 that must fail the metal-only comparison against eco2: the first logic cell one site (54
# units) to the east, the flop at spare_parser1_flop1's place with its CLK pin on the next clock leaf, the same
# flop as SDFHx2, one buffer added, and the first M7 segment of the signal nets put on M8. The flop is found by
# the spare's place in eco2, because eco3 may give it a register's name.
LEVELS_METAL_BAD = $(LEVELS_DIR)/metal_damaged
LEVEL_SPARE_FLOP = spare_parser1_flop1
LEVEL_METAL_START ?= eco2
LEVEL_METAL_END ?= eco3

compare-levels-metal-fails:
	mkdir -p $(LEVELS_METAL_BAD)
	awk '/^COMPONENTS /, /^END COMPONENTS/ { \
			if (!moved && $$1 == "-" && $$3 !~ /^(FILLER|DECAP|TAPCELL|fakeram)/) \
				for (i = 3; i < NF; i++) if ($$i == "(") { $$(i + 1) += 54; moved = 1; break } } \
		{ print }' $(LEVEL_ECO3_DEF) > $(LEVELS_METAL_BAD)/moved.def
	test $$(diff $(LEVEL_ECO3_DEF) $(LEVELS_METAL_BAD)/moved.def | grep -c '^>') -eq 1
	! $(call compare_metal,$(LEVEL_METAL_START) to moved $(LEVEL_METAL_END),$(LEVEL_ECO2_DEF),$(LEVELS_METAL_BAD)/moved.def,metal_damaged/moved)
	grep -q '^FAIL cells: .*; not metal-only: 1 moved$$' $(LEVELS_METAL_BAD)/moved.txt
	grep -q '^  moved ' $(LEVELS_METAL_BAD)/moved.txt
	grep -q '^PASS wiring' $(LEVELS_METAL_BAD)/moved.txt
	place=$$(awk '/^COMPONENTS /, /^END COMPONENTS/ { if ($$2 == "$(LEVEL_SPARE_FLOP)") \
			for (i = 3; i < NF; i++) if ($$i == "(") { print $$(i + 1), $$(i + 2); exit } }' $(LEVEL_ECO2_DEF)); \
	flop=$$(awk -v place="$$place" '/^COMPONENTS /, /^END COMPONENTS/ { \
			for (i = 3; i < NF; i++) if ($$i == "(") { if ($$(i + 1) " " $$(i + 2) == place) print $$2; break } }' \
		$(LEVEL_ECO3_DEF)); \
	test -n "$$place" && test $$(echo "$$flop" | wc -w) -eq 1 && \
	FLOP="$$flop" awk '/^NETS / { nets = 1 } \
		nets && !cut && (at = index($$0, "( " ENVIRON["FLOP"] " CLK )")) { \
			print substr($$0, 1, at - 1) substr($$0, at + length(ENVIRON["FLOP"]) + 8); cut = 1; next } \
		cut && !hung && $$1 == "-" && $$2 ~ /^clknet_leaf_/ { $$2 = $$2 " ( " ENVIRON["FLOP"] " CLK )"; hung = 1 } \
		{ print }' $(LEVEL_ECO3_DEF) > $(LEVELS_METAL_BAD)/rehung.def && \
	FLOP="$$flop" awk '/^COMPONENTS /, /^END COMPONENTS/ { if ($$2 == ENVIRON["FLOP"]) $$3 = "SDFHx2_ASAP7_75t_L" } \
		{ print }' $(LEVEL_ECO3_DEF) > $(LEVELS_METAL_BAD)/resized.def
	test $$(diff $(LEVEL_ECO3_DEF) $(LEVELS_METAL_BAD)/rehung.def | grep -c '^>') -eq 2
	! $(call compare_metal,$(LEVEL_METAL_START) to rehung $(LEVEL_METAL_END),$(LEVEL_ECO2_DEF),$(LEVELS_METAL_BAD)/rehung.def,metal_damaged/rehung)
	grep -q '^FAIL cells: .*; not metal-only: 1 renamed with changes$$' $(LEVELS_METAL_BAD)/rehung.txt
	grep -q '^  renamed $(LEVEL_SPARE_FLOP) -> .* with clock leaf CLK on [^ ]* -> CLK on clknet_leaf_' \
		$(LEVELS_METAL_BAD)/rehung.txt
	grep -q '^FAIL clock tree: 1 sink changed leaf' $(LEVELS_METAL_BAD)/rehung.txt
	test $$(diff $(LEVEL_ECO3_DEF) $(LEVELS_METAL_BAD)/resized.def | grep -c '^>') -eq 1
	! $(call compare_metal,$(LEVEL_METAL_START) to resized $(LEVEL_METAL_END),$(LEVEL_ECO2_DEF),$(LEVELS_METAL_BAD)/resized.def,metal_damaged/resized)
	grep -q '^FAIL cells: .*; not metal-only: 1 renamed with changes$$' $(LEVELS_METAL_BAD)/resized.txt
	grep -q '^  renamed $(LEVEL_SPARE_FLOP) -> .* with master SDFHx1_ASAP7_75t_L -> SDFHx2_ASAP7_75t_L$$' \
		$(LEVELS_METAL_BAD)/resized.txt
	awk '$$1 == "COMPONENTS" { print "COMPONENTS", $$2 + 1, ";"; \
			print "    - levels_extra_buffer BUFx2_ASAP7_75t_R + PLACED ( 2160 2160 ) N ;"; next } \
		{ print }' $(LEVEL_ECO3_DEF) > $(LEVELS_METAL_BAD)/added.def
	test $$(diff $(LEVEL_ECO3_DEF) $(LEVELS_METAL_BAD)/added.def | grep -c '^>') -eq 2
	! $(call compare_metal,$(LEVEL_METAL_START) to added $(LEVEL_METAL_END),$(LEVEL_ECO2_DEF),$(LEVELS_METAL_BAD)/added.def,metal_damaged/added)
	grep -q '^FAIL cells: .*; not metal-only: 1 added$$' $(LEVELS_METAL_BAD)/added.txt
	grep -q '^  added levels_extra_buffer BUFx2_ASAP7_75t_R ' $(LEVELS_METAL_BAD)/added.txt
	awk '/^NETS / { nets = 1 } nets && !lifted && $$1 == "NEW" && $$2 == "M7" { $$2 = "M8"; lifted = 1 } { print }' \
		$(LEVEL_ECO3_DEF) > $(LEVELS_METAL_BAD)/lifted.def
	test $$(diff $(LEVEL_ECO3_DEF) $(LEVELS_METAL_BAD)/lifted.def | grep -c '^>') -eq 1
	! $(call compare_metal,$(LEVEL_METAL_START) to lifted $(LEVEL_METAL_END),$(LEVEL_ECO2_DEF),$(LEVELS_METAL_BAD)/lifted.def,metal_damaged/lifted)
	grep -q '^FAIL wiring: .*; changed on M8, outside M1 to M7' $(LEVELS_METAL_BAD)/lifted.txt
	grep -q '^PASS cells' $(LEVELS_METAL_BAD)/lifted.txt

# THE SPEED GRADE AGAINST B1
# The grade is a new layout in B1's slot, so only the footprint is compared: outline, every pin's shape, layer,
# place and order, the macros' places and orientations, the supply pins and the scan ports. Any difference fails.
# The low-power level is held to the compact level's footprint in the same way.
LEVEL_FAST_DEF ?= $(FAST_DEF)
FOOTPRINT_REFERENCE ?= eco2
FOOTPRINT_REFERENCE_DEF ?= $(LEVEL_ECO2_DEF)
FOOTPRINT_LEVEL ?= fast
FOOTPRINT_DEF ?= $(LEVEL_FAST_DEF)
FOOTPRINT_LP = FOOTPRINT_REFERENCE=compact FOOTPRINT_REFERENCE_DEF=$(COMPACT_DEF) FOOTPRINT_LEVEL=lp \
	FOOTPRINT_DEF=$(LP_DEF)

.PHONY: compare-levels-fast compare-levels-fast-fails compare-levels-lp compare-levels-lp-fails

# Words: label, reference DEF, DEF of the grade, report name.
define compare_footprint
{ python3 scripts/compare_levels.py --footprint --name '$(1)' --start $(2) --end $(3) \
	$(foreach lef,$(LAYOUT_LEFS),--lef $(lef)) > $(LEVELS_DIR)/$(4).txt; \
	status=$$?; grep -E '^(PASS|FAIL)' $(LEVELS_DIR)/$(4).txt; test $$status -eq 0; }
endef

compare-levels-fast:
	mkdir -p $(LEVELS_DIR)
	$(call compare_footprint,$(FOOTPRINT_REFERENCE) to $(FOOTPRINT_LEVEL),$(FOOTPRINT_REFERENCE_DEF),$(FOOTPRINT_DEF),$(FOOTPRINT_REFERENCE)_to_$(FOOTPRINT_LEVEL))

compare-levels-lp:
	$(MAKE) --no-print-directory compare-levels-fast $(FOOTPRINT_LP)

compare-levels-lp-fails:
	$(MAKE) --no-print-directory compare-levels-fast-fails $(FOOTPRINT_LP)

# A copy of the grade with sinr_data[0] one M4 track (48 units) to the north, the first macro flipped, the first
# M9 shape of VSS one M9 track (80 units) to the east and scan_out[7] one M5 track (48 units) to the east must fail
# on exactly those. A copy whose die is one site wider must fail on the outline.
LEVELS_FAST_BAD = $(LEVELS_DIR)/$(FOOTPRINT_LEVEL)_damaged

compare-levels-fast-fails:
	mkdir -p $(LEVELS_FAST_BAD)
	awk '/^COMPONENTS /, /^END COMPONENTS/ { \
			if (!flipped && $$3 == "fakeram_256x64") { $$10 = ($$10 == "N" ? "FN" : "N"); flipped = 1 } } \
		/^PINS /, /^END PINS/ { \
			if ($$1 == "-") { pin = $$2; shape = 0 } \
			else if (pin == "sinr_data[0]" && $$2 == "FIXED") $$5 += 48; \
			else if (pin == "scan_out[7]" && $$2 == "FIXED") $$4 += 48; \
			else if (pin == "VSS" && $$2 == "LAYER" && $$3 == "M9" && !shape++) { $$5 += 80; $$9 += 80 } } \
		{ print }' $(FOOTPRINT_DEF) > $(LEVELS_FAST_BAD)/moved.def
	test $$(diff $(FOOTPRINT_DEF) $(LEVELS_FAST_BAD)/moved.def | grep -c '^>') -eq 4
	! $(call compare_footprint,$(FOOTPRINT_REFERENCE) to damaged $(FOOTPRINT_LEVEL),$(FOOTPRINT_REFERENCE_DEF),$(LEVELS_FAST_BAD)/moved.def,$(FOOTPRINT_LEVEL)_damaged/moved)
	grep -q '^PASS outline' $(LEVELS_FAST_BAD)/moved.txt
	grep -q '^FAIL pins: 3 of [0-9]* pins differ$$' $(LEVELS_FAST_BAD)/moved.txt
	grep -q '^  pin sinr_data\[0\] place' $(LEVELS_FAST_BAD)/moved.txt
	grep -q '^  pin scan_out\[7\] place' $(LEVELS_FAST_BAD)/moved.txt
	grep -q '^  pin VSS layer or shape' $(LEVELS_FAST_BAD)/moved.txt
	grep -q '^FAIL macros: 1 of 10 macros differ' $(LEVELS_FAST_BAD)/moved.txt
	grep -q '^FAIL supply pins: 1 difference' $(LEVELS_FAST_BAD)/moved.txt
	grep -q '^FAIL scan ports: 1 difference' $(LEVELS_FAST_BAD)/moved.txt
	awk '$$1 == "DIEAREA" { $$7 += 54 } { print }' $(FOOTPRINT_DEF) > $(LEVELS_FAST_BAD)/wide.def
	test $$(diff $(FOOTPRINT_DEF) $(LEVELS_FAST_BAD)/wide.def | grep -c '^>') -eq 1
	! $(call compare_footprint,$(FOOTPRINT_REFERENCE) to wide $(FOOTPRINT_LEVEL),$(FOOTPRINT_REFERENCE_DEF),$(LEVELS_FAST_BAD)/wide.def,$(FOOTPRINT_LEVEL)_damaged/wide)
	grep -q '^FAIL outline: die ' $(LEVELS_FAST_BAD)/wide.txt

# CHECKSUMS OF THE LEVELS
# SHA-256 sums of each level's routed DEF and final GDS, for the release record. A GDS whose dates are
# not cleared, or a missing file, fails.
CHECKSUM_LEVELS ?= a0 eco1 eco2 eco3 fast compact lp eco4 tall
CHECKSUM_FILES_a0 = $(FINAL_DEF) $(FINAL_GDS)
CHECKSUM_FILES_eco1 = $(LEVEL_ECO1_DEF) $(BUILD)/eco1/final.gds
CHECKSUM_FILES_eco2 = $(LEVEL_ECO2_DEF) $(BUILD)/eco2/final.gds
CHECKSUM_FILES_eco3 = $(BUILD)/eco3/final.def $(BUILD)/eco3/final.gds
CHECKSUM_FILES_fast = $(FAST_DEF) $(FAST_LAYOUT)/final.gds
CHECKSUM_FILES_compact = $(COMPACT_DEF) $(COMPACT_LAYOUT)/final.gds
CHECKSUM_FILES_lp = $(LP_DEF) $(LP_LAYOUT)/final.gds
CHECKSUM_FILES_eco4 = $(ECO4)/final.def $(ECO4)/final.gds
CHECKSUM_FILES_tall = $(TALL_DEF) $(TALL_GDS)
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
