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
