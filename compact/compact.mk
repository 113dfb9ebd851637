# COMPACT DERIVATIVE
# B2's function in a 250.0 x 100.0 um die at B2's clock. Its sources are B2's with the level's own patches, and it
# is synthesized, placed and routed afresh in a build folder of its own.

# The low-power level runs these rules with its own name, patches, settings and sign-off configuration.
COMPACT_LEVEL ?= compact
COMPACT = $(BUILD)/$(COMPACT_LEVEL)
COMPACT_PATCHES ?= $(ECO3_PATCHES) $(sort $(wildcard compact/*.patch))
COMPACT_CONFIG ?= flow/compact/config.mk
COMPACT_PLACE_STEPS ?= flow/compact/port_buffers.tcl
COMPACT_CTS_STEPS ?=
COMPACT_ROUTE_STEPS ?=
COMPACT_SIGNOFF_CONFIG ?= signoff/elmvale_csi_compact.toml
COMPACT_FLOORPLAN ?= flow/compact/floorplan.mk
COMPACT_LAYOUT = $(COMPACT)/layout
COMPACT_RESULTS = $(COMPACT_LAYOUT)/results/asap7/elmvale_csi/base
COMPACT_PLACED_DEF = $(COMPACT_RESULTS)/3_place.def
COMPACT_DEF = $(COMPACT_LAYOUT)/final.def
COMPACT_NETLIST = $(COMPACT)/synth/elmvale_csi.v

.PHONY: compact-sources compact-synth compact-place compact-cts compact-grt compact-layout compact-timing

# SOURCES
$(COMPACT)/design.json: $(call content_stamp,$(COMPACT_LEVEL)_sources,$(ECO_SOURCE_FILES) $(COMPACT_PATCHES))
	rm -rf $(COMPACT)/src
	mkdir -p $(COMPACT)/src
	cp -r $(ECO_SOURCES) $(COMPACT)/src/
	for patch in $(COMPACT_PATCHES); do \
		patch -d $(COMPACT)/src -p1 --fuzz=0 --no-backup-if-mismatch -s < $$patch || exit 1; \
	done
	cd $(COMPACT)/src && python3 tests/gen_cases.py > gen_cases.log
	python3 scripts/level_design.py $(COMPACT)/src --flow-config $(COMPACT_CONFIG) > $@

compact-sources: $(COMPACT)/design.json

# SYNTHESIS AND LAYOUT
COMPACT_MAKE = $(MAKE) --no-print-directory BUILD=$(COMPACT) RTL="$(call level_rtl,$(COMPACT_LEVEL))" \
	LAYOUT_DIR=$(COMPACT_LAYOUT) SYNTH_NETLIST=$(COMPACT_NETLIST) LAYOUT_CONFIG=$(COMPACT_CONFIG) \
	LAYOUT_FLOORPLAN=$(COMPACT_FLOORPLAN) \
	LAYOUT_PLACE_INPUTS="$(COMPACT_CONFIG) $(COMPACT_PLACE_STEPS)" LAYOUT_CTS_INPUTS="$(COMPACT_CTS_STEPS)" \
	LAYOUT_ROUTE_INPUTS="$(COMPACT_ROUTE_STEPS)"

compact-synth: $(COMPACT)/design.json
	$(COMPACT_MAKE) synth

compact-place: compact-synth
	$(COMPACT_MAKE) layout-place

compact-cts: compact-synth
	$(COMPACT_MAKE) layout-cts

compact-grt: compact-synth
	$(COMPACT_MAKE) layout-grt

compact-layout: compact-synth
	$(COMPACT_MAKE) layout

COMPACT_TIMING_STAGE ?= 3_place

compact-timing: compact-synth
	$(COMPACT_MAKE) layout-timing LAYOUT_TIMING_STAGE=$(COMPACT_TIMING_STAGE)

.PHONY: compact-figures compact-congestion

compact-figures:
	python3 flow/stage_figures.py $(COMPACT_LAYOUT)/logs/asap7/elmvale_csi/base

# CONGESTION
# The global router's guides against the track supply, per layer and region of the band, with the classes of
# wire that fill the hottest places.
COMPACT_GRT_DEF = $(COMPACT_RESULTS)/5_1_grt.def

$(COMPACT_GRT_DEF): $(COMPACT_RESULTS)/5_1_grt.odb
	$(COMPACT_MAKE) layout-stage-def LAYOUT_STAGE=5_1_grt

compact-congestion: $(COMPACT_GRT_DEF)
	python3 scripts/congestion_map.py --def $(COMPACT_GRT_DEF) --guides $(COMPACT_RESULTS)/route.guide \
		--band $(wordlist 4,5,$(shell grep LOGIC_BAND $(COMPACT_FLOORPLAN))) --png $(COMPACT)/congestion.png \
		| tee $(COMPACT)/congestion.txt

# EARLY SIGN-OFF
.PHONY: compact-early

compact-early: SIGNOFF_ARGS = --early $(COMPACT_PLACED_DEF)
compact-early: compact-place
	$(call signoff_run,$(COMPACT_LEVEL)-early,$(COMPACT_SIGNOFF_CONFIG))

# PICTURES
doc/compact_layout.png: $(COMPACT_DEF)
	$(PICTURE)
include $(dir $(lastword $(MAKEFILE_LIST)))checks.mk
