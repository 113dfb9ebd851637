# CHECKS OF THE TALL OUTLINE
# The floorplan, footprint and spares of the tall level, each with its failing demonstration. They take the routed
# DEF once it exists and the placed DEF before, and TALL_CHECK_DEF names another.
TALL_CHECKS ?= $(TALL)/checks
TALL_CHECK_DEF ?= $(if $(wildcard $(TALL_DEF)),$(TALL_DEF),$(TALL_PLACED_DEF))
TALL_FLOORPLAN_DEF ?= $(TALL_RESULTS)/2_floorplan.def
TALL_PIN_ORDER ?= flow/tall/pin_order.txt
TALL_SETTINGS = flow/config.mk flow/compact/config.mk flow/lp/config.mk flow/tall/config.mk
TALL_DIE = 0 0 100.0 250.0
TALL_CHECK_SETTINGS = $(foreach file,$(TALL_SETTINGS),--config $(file)) --settings $(TALL_FLOORPLAN)

# A value of the level's fixed floorplan settings
tall_setting = $(strip $(shell awk '$$2 == "$(1)" { $$1 = $$2 = $$3 = ""; print }' $(TALL_FLOORPLAN)))

# The checks take the die from the settings, which must hold the slot's outline.
define tall_die_check
	@test "$(call tall_setting,DIE_AREA)" = "$(TALL_DIE)" \
		|| { echo "FAIL outline: DIE_AREA in $(TALL_FLOORPLAN) is not $(TALL_DIE)"; exit 1; }
endef

.PHONY: tall-layout-check tall-layout-check-fails tall-footprint tall-footprint-fails tall-spares tall-spares-fails

# FLOORPLAN
# The die, core, macro columns and pin places are fixed settings of the level. Stacked macros stand 0.096 um apart
# with each y on the 0.048 um grid, no placement blockage may lie in the band between the columns, and the pins keep
# the committed order: the input stream on the north edge and the results on the south edge in bit order, and clock,
# reset and scan on the west edge. The utilization at the floorplan is reported without a target.
TALL_CORE_GRID = 910 1770
TALL_PIN_EDGES = --pin-edge north 'sinr_*' --pin-edge south 'res_*' --pin-edge west clk --pin-edge west rst_n \
	--pin-edge west 'scan_*'

# Words: DEF of the level, pin order.
define tall_floorplan_check
	python3 scripts/check_floorplan.py $(TALL_CHECK_SETTINGS) --pin-order $(2) --pin-places $(TALL_PIN_EDGES) \
		--floorplan $(TALL_FLOORPLAN_DEF) --placed $(1) --report-utilization --core-grid $(TALL_CORE_GRID) \
		--macro-columns --no-blockage-between-columns $(foreach lef,$(LAYOUT_LEFS),--lef $(lef))
endef

tall-layout-check:
	$(tall_die_check)
	@for file in $(TALL_CHECK_DEF) $(TALL_FLOORPLAN_DEF); do \
		test -f $$file || { echo "FAIL tall layout: no $$file"; exit 1; }; \
	done
	@echo "layout: $(TALL_CHECK_DEF)"
	$(call tall_floorplan_check,$(TALL_CHECK_DEF),$(TALL_PIN_ORDER))

# Four copies, each with one fault: the second macro of the west column one joint (96 units) to the north, so that
# it touches the first; the placement blockage that the released tap step would put over the band, from the core's
# foot to the halo above the columns; the east column half an M4 pitch (24 units) to the north, off the grid but
# with its joints kept; and a pin order with sinr_data[10] and sinr_data[11] exchanged.
TALL_LAYOUT_BAD = $(TALL_CHECKS)/columns_damaged
tall_column_x = $(shell echo $(call tall_setting,MACRO_COLUMN_X) | awk '{ printf "%.0f", $$$(1) * 1000 }')
tall_column_y = $(shell echo $(call tall_setting,MACRO_COLUMN_Y) | awk '{ printf "%.0f", $$$(1) * 1000 }')
tall_released_blockage = $(shell awk 'FNR == NR { if ($$1 == "SIZE" && !height) height = $$4; next } \
	$$2 == "LOGIC_BAND_X" { west = $$4; east = $$5 } $$2 == "CORE_AREA" { bottom = $$5 } \
	$$2 == "MACRO_COLUMN_Y" { top = $$4 } $$2 == "MACRO_HALO" { halo = $$5 } \
	END { printf "%.0f %.0f %.0f %.0f", west * 1000, bottom * 1000, east * 1000, (top + height + halo) * 1000 }' \
	$(PLATFORM_LEF)/fakeram_256x64.lef $(TALL_FLOORPLAN) flow/tall/config.mk)

# Words: damaged DEF or pin order, log.
define tall_floorplan_fails
	$(call tall_floorplan_check,$(if $(filter %.def,$(1)),$(1),$(TALL_CHECK_DEF)),$(if $(filter %.txt,$(1)),$(1),\
		$(TALL_PIN_ORDER))) > $(2); status=$$?; grep -E -A3 '^FAIL' $(2); test $$status -ne 0
	grep -q '^pass outline: ' $(2)
endef

tall-layout-check-fails:
	mkdir -p $(TALL_LAYOUT_BAD)
	test -n "$(call tall_column_y,2)" && test -n "$(word 4,$(tall_released_blockage))"
	awk -v x=$(call tall_column_x,1) -v y=$(call tall_column_y,2) ' \
		/^COMPONENTS /, /^END COMPONENTS/ { if ($$3 == "fakeram_256x64" && $$7 == x && $$8 == y) $$8 += 96 } \
		{ print }' $(TALL_CHECK_DEF) > $(TALL_LAYOUT_BAD)/touching.def
	test $$(diff $(TALL_CHECK_DEF) $(TALL_LAYOUT_BAD)/touching.def | grep -c '^>') -eq 1
	$(call tall_floorplan_fails,$(TALL_LAYOUT_BAD)/touching.def,$(TALL_LAYOUT_BAD)/touching.log)
	grep -q '^FAIL macro joints: ' $(TALL_LAYOUT_BAD)/touching.log
	grep -q 'g_macro\[0\][^ ]* touches [^ ]*g_macro\[1\][^ ]*, a joint of 0.000 um' $(TALL_LAYOUT_BAD)/touching.log
	grep -q '^pass band blockages: ' $(TALL_LAYOUT_BAD)/touching.log
	awk -v rect="$(tall_released_blockage)" ' \
		BEGIN { split(rect, corner, " "); \
			statement = "    - PLACEMENT RECT ( " corner[1] " " corner[2] " ) ( " corner[3] " " corner[4] " ) ;" } \
		FNR == NR { if (/^BLOCKAGES /) held = 1; next } \
		/^BLOCKAGES / { print "BLOCKAGES " ($$2 + 1) " ;"; print statement; next } \
		{ print } \
		/^END PINS/ && !held { print "BLOCKAGES 1 ;"; print statement; print "END BLOCKAGES" }' \
		$(TALL_CHECK_DEF) $(TALL_CHECK_DEF) > $(TALL_LAYOUT_BAD)/blockage.def
	test $$(grep -c -- '- PLACEMENT ' $(TALL_LAYOUT_BAD)/blockage.def) -eq \
		$$(( $$(grep -c -- '- PLACEMENT ' $(TALL_CHECK_DEF)) + 1 ))
	$(call tall_floorplan_fails,$(TALL_LAYOUT_BAD)/blockage.def,$(TALL_LAYOUT_BAD)/blockage.log)
	grep -q '^FAIL band blockages: .*, 1 in the band$$' $(TALL_LAYOUT_BAD)/blockage.log
	grep -q '^pass macro joints: ' $(TALL_LAYOUT_BAD)/blockage.log
	awk -v x=$(call tall_column_x,2) ' \
		/^COMPONENTS /, /^END COMPONENTS/ { if ($$3 == "fakeram_256x64" && $$7 == x) $$8 += 24 } \
		{ print }' $(TALL_CHECK_DEF) > $(TALL_LAYOUT_BAD)/grid.def
	test $$(diff $(TALL_CHECK_DEF) $(TALL_LAYOUT_BAD)/grid.def | grep -c '^>') -eq 5
	$(call tall_floorplan_fails,$(TALL_LAYOUT_BAD)/grid.def,$(TALL_LAYOUT_BAD)/grid.log)
	grep -q '^FAIL macro joints: 8 joints of 0.096 to 0.096 um' $(TALL_LAYOUT_BAD)/grid.log
	test $$(grep -c 'is off the 0.048 um grid from the die origin' $(TALL_LAYOUT_BAD)/grid.log) -eq 5
	sed -e 's/ sinr_data\[10\]$$/ sinr_data[11]/; t' -e 's/ sinr_data\[11\]$$/ sinr_data[10]/' \
		$(TALL_PIN_ORDER) > $(TALL_LAYOUT_BAD)/pin_order.txt
	test $$(diff $(TALL_PIN_ORDER) $(TALL_LAYOUT_BAD)/pin_order.txt | grep -c '^>') -eq 2
	$(call tall_floorplan_fails,$(TALL_LAYOUT_BAD)/pin_order.txt,$(TALL_LAYOUT_BAD)/pin_order.log)
	grep -q '^FAIL pins: ' $(TALL_LAYOUT_BAD)/pin_order.log
	grep -q 'sinr_data\[11\] at [0-9.]* um is not past sinr_data\[10\] .* north edge of the order' \
		$(TALL_LAYOUT_BAD)/pin_order.log
	grep -q 'north edge order differs from position [0-9]*: sinr_data\[10\] in place of sinr_data\[11\]' \
		$(TALL_LAYOUT_BAD)/pin_order.log
	grep -q '^pass macros: ' $(TALL_LAYOUT_BAD)/pin_order.log

# FOOTPRINT
# The outline, the pins' edges, layers, places and order against the committed pin order, the macros' places and
# orientations, and the supply pins on M8 and M9 as the power grid makes them.

# Words: DEF of the level.
define tall_footprint
	python3 scripts/check_footprint.py --def $(1) $(TALL_CHECK_SETTINGS) --pin-order $(TALL_PIN_ORDER) \
		--grid flow/pdn.tcl $(foreach lef,$(LAYOUT_LEFS),--lef $(lef))
endef

tall-footprint:
	$(tall_die_check)
	@test -f $(TALL_CHECK_DEF) || { echo "FAIL footprint: no $(TALL_CHECK_DEF)"; exit 1; }
	@echo "footprint: $(TALL_CHECK_DEF)"
	$(call tall_footprint,$(TALL_CHECK_DEF))

# A copy with rst_n moved across the die to the east edge, the first macro turned to R180 and the first M9 shape of
# VDD removed.
TALL_FOOTPRINT_BAD = $(TALL_CHECKS)/footprint_damaged

tall-footprint-fails:
	mkdir -p $(TALL_FOOTPRINT_BAD)
	awk '$$1 == "DIEAREA" { width = $$7 } \
		/^COMPONENTS /, /^END COMPONENTS/ { if (!turned && $$3 == "fakeram_256x64") { $$10 = "S"; turned = 1 } } \
		/^PINS /, /^END PINS/ { \
			if ($$1 == "-") { pin = $$2; shape = 0 } \
			else if (pin == "rst_n" && $$2 == "FIXED") $$4 = width - $$4; \
			else if (pin == "VDD" && $$2 == "LAYER" && $$3 == "M9" && !shape++) next } \
		{ print }' $(TALL_CHECK_DEF) > $(TALL_FOOTPRINT_BAD)/layout.def
	test $$(diff $(TALL_CHECK_DEF) $(TALL_FOOTPRINT_BAD)/layout.def | grep -c '^<') -eq 3
	$(call tall_footprint,$(TALL_FOOTPRINT_BAD)/layout.def) > $(TALL_FOOTPRINT_BAD)/check.log; \
		status=$$?; cat $(TALL_FOOTPRINT_BAD)/check.log; test $$status -ne 0
	grep -q '^pass outline: ' $(TALL_FOOTPRINT_BAD)/check.log
	grep -q '^FAIL pins: ' $(TALL_FOOTPRINT_BAD)/check.log
	grep -q '^     rst_n is on the east edge, not the west$$' $(TALL_FOOTPRINT_BAD)/check.log
	grep -q '^FAIL macros: ' $(TALL_FOOTPRINT_BAD)/check.log
	grep -q ' FIXED ( [0-9]* [0-9]* ) S, not FIXED ( [0-9]* [0-9]* ) FN$$' $(TALL_FOOTPRINT_BAD)/check.log
	grep -q '^FAIL supply pins: ' $(TALL_FOOTPRINT_BAD)/check.log
	test $$(grep -c '^     VDD strap on M9 at x [0-9.]* um is missing$$' $(TALL_FOOTPRINT_BAD)/check.log) -eq 1

# SPARES
# The compact mix in four clusters, each beside its target logic of SPARE_TARGETS: 28 gates in a parser cluster and
# 23 in a rate cluster, three flops in each. The spare step looks for a window within 20 um of the target in x and in
# y, so each cluster must stand within 30 um of it. The placer puts the parser south of the middle, so its clusters
# are not held to the north half.
TALL_SPARE_LIMITS = --reference-mix flow/spares.tcl --min-gates 102 --min-flops 12 --clusters 4 \
	--flops-per-cluster 3 --more parser INVx1 --more parser AOI22x1 --min-drive 2 --cluster-gates parser 28 \
	--cluster-gates rate 23 --targets flow/tall/config.mk --max-distance 30 \
	$(foreach lef,$(LAYOUT_LEFS),--lef $(lef))

tall-spares:
	@test -f $(TALL_CHECK_DEF) || { echo "FAIL spares: no $(TALL_CHECK_DEF)"; exit 1; }
	@echo "spares: $(TALL_CHECK_DEF)"
	python3 scripts/spare_report.py --def $(TALL_CHECK_DEF) $(TALL_SPARE_LIMITS)

# A copy without parser0's first gate, with the component count lowered to match, and a copy with parser0's cells
# moved to 10 um from the south edge, well away from the parser's configuration decode.
TALL_SPARES_BAD = $(TALL_CHECKS)/spare_clusters_damaged

tall-spares-fails:
	mkdir -p $(TALL_SPARES_BAD)
	awk '/^COMPONENTS [0-9]+ ;/ { $$2 -= 1 } \
		/^COMPONENTS /, /^END COMPONENTS/ { if ($$2 == "spare_parser0_0") next } \
		{ print }' $(TALL_CHECK_DEF) > $(TALL_SPARES_BAD)/missing.def
	test $$(diff $(TALL_CHECK_DEF) $(TALL_SPARES_BAD)/missing.def | grep -c '^<') -eq 2
	python3 scripts/spare_report.py --def $(TALL_SPARES_BAD)/missing.def $(TALL_SPARE_LIMITS) \
		> $(TALL_SPARES_BAD)/missing.log; \
		status=$$?; grep -A4 -E '^(FAIL|pass flops)' $(TALL_SPARES_BAD)/missing.log; test $$status -ne 0
	grep -q '^FAIL gates: 101 ' $(TALL_SPARES_BAD)/missing.log
	grep -q '^     parser0 has 27 gates, not 28$$' $(TALL_SPARES_BAD)/missing.log
	grep -q '^pass flops: 12 ' $(TALL_SPARES_BAD)/missing.log
	awk '/^COMPONENTS /, /^END COMPONENTS/ { if ($$2 ~ /^spare_parser0_/ && $$6 == "(") $$8 = 10000 } \
		{ print }' $(TALL_CHECK_DEF) > $(TALL_SPARES_BAD)/south.def
	python3 scripts/spare_report.py --def $(TALL_SPARES_BAD)/south.def $(TALL_SPARE_LIMITS) \
		> $(TALL_SPARES_BAD)/south.log; \
		status=$$?; grep -A4 '^FAIL' $(TALL_SPARES_BAD)/south.log; test $$status -ne 0
	grep -q '^     parser0 stands [0-9.]* um from its target logic, more than 30.0 um' $(TALL_SPARES_BAD)/south.log
