# OWN CHECKS OF THE COMPACT LEVEL
# A0's checks on the level's layout, its scan report, its patched RTL and layout netlist, and the parasitics of its
# sign-off run at every corner, timed with the functional constraints at 943 ps. The checks keep their stamps apart,
# as the grade's do. They take the routed DEF once it exists and the placed DEF before, and COMPACT_CHECK_DEF names
# another. The clock tree is timed on the routed DEF only.
COMPACT_SIGNOFF_RUN ?= elmvale_csi_compact
COMPACT_PARASITICS ?= $(BUILD)/signoff/$(COMPACT_SIGNOFF_RUN)/parasitics
COMPACT_FUNC_SDC = constraints/func.sdc
COMPACT_PERIOD_PS = 943
COMPACT_CHECKS ?= $(COMPACT)/checks
COMPACT_CHECK_DEF ?= $(if $(wildcard $(COMPACT_DEF)),$(COMPACT_DEF),$(COMPACT_PLACED_DEF))
COMPACT_CLOCK_DEF ?= $(COMPACT_DEF)
COMPACT_SCAN_REPORT ?= $(COMPACT_LAYOUT)/reports/asap7/elmvale_csi/base/scan_chains.txt
COMPACT_RESET_NETLIST ?= $(COMPACT_RESULTS)/6_final.v
COMPACT_RTL ?= $(call level_rtl,$(COMPACT_LEVEL))
COMPACT_LEVEL_CHECKS = scan-shift reset-known vt-mix clock-tree-corners
COMPACT_LEVEL_FAILS = scan-shift-fails vt-mix-fails clock-tree-corners-fails
COMPACT_OWN_CHECKS ?= compact-clock-arrival compact-layout-check compact-spares
COMPACT_OWN_FAILS ?= compact-reset-known-fails compact-clock-arrival-fails compact-layout-check-fails \
	compact-spares-fails

# The insertion limit holds at every corner, not only at the slow one.
COMPACT_CHECK_MAKE = $(MAKE) --no-print-directory CHECK_DEF=$(COMPACT_CHECK_DEF) CHECKS_DIR=$(COMPACT_CHECKS) \
	STAMP_DIR=$(COMPACT_CHECKS)/stamps SCAN_REPORT=$(COMPACT_SCAN_REPORT) CLOCK_DEF=$(COMPACT_CLOCK_DEF) \
	CLOCK_PARASITICS=$(COMPACT_PARASITICS) CLOCK_SDC=$(COMPACT_FUNC_SDC) CLOCK_PERIOD_PS=$(COMPACT_PERIOD_PS) \
	INSERTION_CORNER="$(CLOCK_CORNERS)" RTL="$(COMPACT_RTL)" RESET_NETLIST=$(COMPACT_RESET_NETLIST)

.PHONY: compact-checks compact-checks-fails compact-layout-check compact-layout-check-placed compact-layout-check-fails compact-spares \
	compact-spares-fails compact-clock-arrival compact-clock-arrival-fails compact-reset-known-fails

compact-checks:
	@echo "compact checks on $(COMPACT_CHECK_DEF)"
	status=0; \
	for check in $(COMPACT_LEVEL_CHECKS); do \
		$(COMPACT_CHECK_MAKE) $$check || status=1; \
	done; \
	for check in $(COMPACT_OWN_CHECKS); do \
		$(MAKE) --no-print-directory $$check || status=1; \
	done; \
	exit $$status

compact-checks-fails:
	status=0; \
	for check in $(COMPACT_LEVEL_FAILS); do \
		$(COMPACT_CHECK_MAKE) $$check || status=1; \
	done; \
	for check in $(COMPACT_OWN_FAILS); do \
		$(MAKE) --no-print-directory $$check || status=1; \
	done; \
	exit $$status

# RESET ON THE LEVEL'S RTL
# The released demonstration damages A0's source, so the level's own copy of subband_pass loses the res_valid reset
# term here.
COMPACT_RESET_BAD = $(COMPACT_CHECKS)/reset_damaged
COMPACT_SUBBAND_PASS ?= $(COMPACT)/src/rtl/subband_pass.sv
COMPACT_RESET_STROBE ?= res_strobe

compact-reset-known-fails:
	mkdir -p $(COMPACT_RESET_BAD)
	sed 's/res_valid <= !reset_seen && (/res_valid <= (/' $(COMPACT_SUBBAND_PASS) > $(COMPACT_RESET_BAD)/subband_pass.sv
	grep -q 'res_valid <= ($(COMPACT_RESET_STROBE)' $(COMPACT_RESET_BAD)/subband_pass.sv
	rtl="$(COMPACT_RTL)"; \
		test -n "$$rtl" && [[ " $$rtl " == *" $(COMPACT_SUBBAND_PASS) "* ]] \
		|| { echo "FAIL reset: $(COMPACT_SUBBAND_PASS) is not among the level's sources"; exit 1; }
	$(COMPACT_CHECK_MAKE) reset-known-rtl CHECKS_DIR=$(COMPACT_RESET_BAD) STAMP_DIR=$(COMPACT_RESET_BAD)/stamps \
		RTL="$(patsubst $(COMPACT_SUBBAND_PASS),$(COMPACT_RESET_BAD)/subband_pass.sv,$(COMPACT_RTL))" \
		> $(COMPACT_RESET_BAD)/check.log 2>&1; \
		status=$$?; grep 'FAIL' $(COMPACT_RESET_BAD)/check.log; \
		test $$status -ne 0 && grep -q 'FAIL reset (rtl): .* res_valid' $(COMPACT_RESET_BAD)/check.log

# CLOCK ARRIVAL BESIDE B1
# The chip balances its tree to B1's mean arrival, so the level states its own at each corner beside B1's. The
# level's figures come from the reports of clock-tree-corners, and B1's from its routed DEF and sign-off parasitics.
COMPACT_B1_CLOCK = $(COMPACT_CHECKS)/clock_b1
COMPACT_B1_DEF ?= $(BUILD)/eco2/final.def
COMPACT_B1_PARASITICS ?= $(BUILD)/signoff/elmvale_csi_eco2/parasitics
COMPACT_REFERENCE_LABEL ?= B1

$(COMPACT_B1_CLOCK)/%/latency.txt:
	$(MAKE) --no-print-directory clock-latency CLOCK_DEF=$(COMPACT_B1_DEF) CLOCK_SPEF=$(COMPACT_B1_PARASITICS)/$*.spef \
		CLOCK_SDC=$(COMPACT_FUNC_SDC) CLOCK_CORNER=$* CLOCK_DIR=$(@D) CHECKS_DIR=$(COMPACT_CHECKS) \
		STAMP_DIR=$(COMPACT_CHECKS)/stamps

# Words: folder of the level's reports.
define compact_clock_arrival
	python3 scripts/clock_arrival.py --reports $(1) --reference-reports $(COMPACT_B1_CLOCK) \
		--corners $(CLOCK_CORNERS) --label $(COMPACT_LEVEL) --reference-label $(COMPACT_REFERENCE_LABEL)
endef

compact-clock-arrival: $(foreach corner,$(CLOCK_CORNERS),$(COMPACT_B1_CLOCK)/$(corner)/latency.txt)
	$(call compact_clock_arrival,$(COMPACT_CHECKS)/clock)

# The level's slow report with its second line cut short.
COMPACT_ARRIVAL_BAD = $(COMPACT_CHECKS)/clock_damaged

compact-clock-arrival-fails: $(foreach corner,$(CLOCK_CORNERS),$(COMPACT_B1_CLOCK)/$(corner)/latency.txt)
	for corner in $(CLOCK_CORNERS); do \
		mkdir -p $(COMPACT_ARRIVAL_BAD)/$$corner; \
		cp $(COMPACT_CHECKS)/clock/$$corner/latency.txt $(COMPACT_ARRIVAL_BAD)/$$corner/ || exit 1; \
	done
	sed -i '2s/ [^ ]*$$//' $(COMPACT_ARRIVAL_BAD)/SS/latency.txt
	$(call compact_clock_arrival,$(COMPACT_ARRIVAL_BAD)) > $(COMPACT_ARRIVAL_BAD)/check.log; \
		status=$$?; cat $(COMPACT_ARRIVAL_BAD)/check.log; \
		test $$status -ne 0 && grep -q '^FAIL clock arrival: .*:2: unparsed line' $(COMPACT_ARRIVAL_BAD)/check.log

# FLOORPLAN
# The die, core and macro places are fixed settings of the level, and the pins keep B1's names, sides and order,
# respaced within the compact band. The utilization at the floorplan is reported, not held to the released sizing
# target. The settings are the committed ones, so a layout older than them fails.
COMPACT_REFERENCE_DEF ?= $(BUILD)/eco2/final.def
COMPACT_FLOORPLAN_DEF ?= $(COMPACT_RESULTS)/2_floorplan.def
COMPACT_CHECK_SETTINGS ?= $(COMPACT_FLOORPLAN)
COMPACT_CORE_GRID = 354 4549

# Words: DEF of the level.
define compact_floorplan_check
	python3 scripts/check_floorplan.py --config flow/config.mk --settings $(COMPACT_CHECK_SETTINGS) \
		--pin-order flow/pin_order.txt --floorplan $(COMPACT_FLOORPLAN_DEF) --placed $(1) --report-utilization \
		--core-grid $(COMPACT_CORE_GRID) --macro-places --pin-reference $(COMPACT_REFERENCE_DEF) \
		$(foreach lef,$(LAYOUT_LEFS),--lef $(lef))
endef

compact-layout-check:
	@for file in $(COMPACT_CHECK_DEF) $(COMPACT_FLOORPLAN_DEF) $(COMPACT_REFERENCE_DEF); do \
		test -f $$file || { echo "FAIL compact layout: no $$file"; exit 1; }; \
	done
	@echo "layout: $(COMPACT_CHECK_DEF)"
	$(call compact_floorplan_check,$(COMPACT_CHECK_DEF))

# The landing checks have no routed layout. They hold the placed compact layout to A0's placed pins, which B1 keeps.
compact-layout-check-placed:
	$(MAKE) --no-print-directory compact-layout-check COMPACT_CHECK_DEF=$(COMPACT_PLACED_DEF) \
		COMPACT_REFERENCE_DEF=$(PLACED_DEF)

# A copy with the first macro one site (54 units) to the east, a flop moved into the middle of the west pin channel
# and sinr_data[0] 1.7 um to the north, past sinr_data[2]. That pin stays within the tolerance of its place in the
# order file, so only the orders find it. A second copy has a row that cannot be read.
COMPACT_LAYOUT_BAD = $(COMPACT_CHECKS)/floorplan_damaged
compact_channel_middle = $(shell awk 'FNR == NR { if ($$1 == "SIZE" && !width) width = $$2; next } \
	$$2 == "MACRO_ROW_X" { print int(($$4 + $$5 + width) * 500) }' \
	$(PLATFORM_LEF)/fakeram_256x64.lef $(COMPACT_CHECK_SETTINGS))

compact-layout-check-fails:
	mkdir -p $(COMPACT_LAYOUT_BAD)
	test -n "$(compact_channel_middle)"
	awk -v channel=$(compact_channel_middle) ' \
		/^COMPONENTS /, /^END COMPONENTS/ { \
			if (!moved && $$3 == "fakeram_256x64" && $$6 == "(") { $$7 += 54; moved = 1 } \
			else if (!intruder && $$3 ~ /^SDFH/ && $$6 == "(") { $$7 = channel; $$8 = 10000; intruder = 1 } } \
		/^PINS /, /^END PINS/ { \
			if ($$1 == "-") pin = $$2; \
			else if (pin == "sinr_data[0]" && ($$2 == "FIXED" || $$2 == "PLACED")) $$5 += 1700 } \
		{ print }' $(COMPACT_CHECK_DEF) > $(COMPACT_LAYOUT_BAD)/layout.def
	test $$(diff $(COMPACT_CHECK_DEF) $(COMPACT_LAYOUT_BAD)/layout.def | grep -c '^>') -eq 3
	$(call compact_floorplan_check,$(COMPACT_LAYOUT_BAD)/layout.def) > $(COMPACT_LAYOUT_BAD)/check.log; \
		status=$$?; grep -E '^(FAIL|pass (outline|scan ports))' $(COMPACT_LAYOUT_BAD)/check.log; test $$status -ne 0
	grep -q '^pass outline: ' $(COMPACT_LAYOUT_BAD)/check.log
	grep -q '^FAIL macros: ' $(COMPACT_LAYOUT_BAD)/check.log
	grep -q 'not at its place' $(COMPACT_LAYOUT_BAD)/check.log
	grep -q '^FAIL pin channels: ' $(COMPACT_LAYOUT_BAD)/check.log
	grep -q ' (SDFH[^)]*) lies in a pin channel' $(COMPACT_LAYOUT_BAD)/check.log
	grep -q '^FAIL pins: ' $(COMPACT_LAYOUT_BAD)/check.log
	grep -q '^FAIL pin order against the reference: ' $(COMPACT_LAYOUT_BAD)/check.log
	grep -q 'order on the west edge differs from pin 1: ' $(COMPACT_LAYOUT_BAD)/check.log
	grep -q '^pass scan ports against the reference: ' $(COMPACT_LAYOUT_BAD)/check.log
	sed '0,/^ROW /s/^\(ROW .*\) DO /\1 DONE /' $(COMPACT_CHECK_DEF) > $(COMPACT_LAYOUT_BAD)/row.def
	$(call compact_floorplan_check,$(COMPACT_LAYOUT_BAD)/row.def) > $(COMPACT_LAYOUT_BAD)/row.log; \
		status=$$?; grep -A1 '^FAIL' $(COMPACT_LAYOUT_BAD)/row.log; \
		test $$status -ne 0 && grep -q '1 ROW statements not read' $(COMPACT_LAYOUT_BAD)/row.log

# SPARES
# Gates, flops and ties of each cluster by master. At least B1's 88 gates and 12 flops, three flops in each of the
# four clusters, more inverters and AOI22 gates beside the parser than B1's clusters hold, and a gate of x2 drive or
# more in every cluster. B1's cluster is the spare script's own gate mix.
COMPACT_SPARE_LIMITS = --reference-mix flow/spares.tcl --min-gates 88 --min-flops 12 --clusters 4 \
	--flops-per-cluster 3 --more parser INVx1 --more parser AOI22x1 --min-drive 2

compact-spares:
	@test -f $(COMPACT_CHECK_DEF) || { echo "FAIL spares: no $(COMPACT_CHECK_DEF)"; exit 1; }
	@echo "spares: $(COMPACT_CHECK_DEF)"
	python3 scripts/spare_report.py --def $(COMPACT_CHECK_DEF) $(COMPACT_SPARE_LIMITS)

# A copy without parser1's last flop and rate0's x2 buffer, with the component count lowered to match, and a copy
# without the flop alone that keeps the old count.
COMPACT_SPARES_BAD = $(COMPACT_CHECKS)/spares_damaged

compact-spares-fails:
	mkdir -p $(COMPACT_SPARES_BAD)
	awk '/^COMPONENTS [0-9]+ ;/ { $$2 -= 2 } \
		/^COMPONENTS /, /^END COMPONENTS/ { \
			if ($$2 == "spare_parser1_flop2" || ($$2 ~ /^spare_rate0_[0-9]+$$/ && $$3 ~ /^BUFx2_/)) next } \
		{ print }' $(COMPACT_CHECK_DEF) > $(COMPACT_SPARES_BAD)/layout.def
	test $$(diff $(COMPACT_CHECK_DEF) $(COMPACT_SPARES_BAD)/layout.def | grep -c '^<') -eq 3
	python3 scripts/spare_report.py --def $(COMPACT_SPARES_BAD)/layout.def $(COMPACT_SPARE_LIMITS) \
		> $(COMPACT_SPARES_BAD)/check.log; \
		status=$$?; grep -A4 -E '^(FAIL|pass gates)' $(COMPACT_SPARES_BAD)/check.log; test $$status -ne 0
	grep -q '^pass gates: ' $(COMPACT_SPARES_BAD)/check.log
	grep -q '^FAIL flops: 11 ' $(COMPACT_SPARES_BAD)/check.log
	grep -q '^     parser1 has 2 flops, not 3' $(COMPACT_SPARES_BAD)/check.log
	grep -q '^     rate0 has no gate of x2 drive or more' $(COMPACT_SPARES_BAD)/check.log
	awk '/^COMPONENTS /, /^END COMPONENTS/ { if ($$2 == "spare_parser1_flop2") next } { print }' \
		$(COMPACT_CHECK_DEF) > $(COMPACT_SPARES_BAD)/count.def
	python3 scripts/spare_report.py --def $(COMPACT_SPARES_BAD)/count.def $(COMPACT_SPARE_LIMITS) \
		> $(COMPACT_SPARES_BAD)/count.log; \
		status=$$?; cat $(COMPACT_SPARES_BAD)/count.log; \
		test $$status -ne 0 && grep -q '^FAIL spares: .* read [0-9]* components of the [0-9]* declared' \
		$(COMPACT_SPARES_BAD)/count.log
