# TALL DERIVATIVE
# B3's function in a 100.0 x 250.0 um die at 943 ps, synthesized, placed, clocked and routed afresh. It runs the
# compact level's rules with B3's sources and its own patches, settings, floorplan, build folder and sign-off
# configuration, and the low-power level's SRAM clock gates.

TALL = $(BUILD)/tall
TALL_PATCHES = $(ECO4_PATCHES) $(sort $(wildcard tall/*.patch))
TALL_LAYOUT = $(TALL)/layout
TALL_RESULTS = $(TALL_LAYOUT)/results/asap7/elmvale_csi/base
TALL_PLACED_DEF = $(TALL_RESULTS)/3_place.def
TALL_DEF = $(TALL_LAYOUT)/final.def
TALL_GDS = $(TALL_LAYOUT)/final.gds
TALL_NETLIST = $(TALL)/synth/elmvale_csi.v
TALL_FLOORPLAN = flow/tall/floorplan.mk
TALL_SIGNOFF_RUN ?= elmvale_csi_tall
TALL_PLACE_STEPS = flow/compact/port_buffers.tcl flow/tall/macros.tcl flow/tall/tapcell.tcl flow/tall/pins.tcl \
	flow/tall/pin_order.txt

TALL_MAKE = $(MAKE) --no-print-directory COMPACT_LEVEL=tall COMPACT_PATCHES="$(TALL_PATCHES)" \
	COMPACT_CONFIG=flow/tall/config.mk COMPACT_FLOORPLAN=$(TALL_FLOORPLAN) COMPACT_PLACE_STEPS="$(TALL_PLACE_STEPS)" \
	COMPACT_CTS_STEPS="flow/lp/cts_pre.tcl flow/lp/cts_post.tcl" COMPACT_ROUTE_STEPS=flow/tall/grt_post.tcl \
	COMPACT_SIGNOFF_CONFIG=signoff/elmvale_csi_tall.toml COMPACT_SIGNOFF_RUN=$(TALL_SIGNOFF_RUN) \
	COMPACT_REFERENCE_LABEL=lp COMPACT_B1_DEF=$(LP_DEF) \
	COMPACT_B1_PARASITICS=$(BUILD)/signoff/$(LP_SIGNOFF_RUN)/parasitics

TALL_STEPS = sources synth place cts grt layout timing figures early

.PHONY: $(addprefix tall-,$(TALL_STEPS))

$(addprefix tall-,$(TALL_STEPS)):
	$(TALL_MAKE) $(patsubst tall-%,compact-%,$@)

# PICTURES
doc/tall_layout.png: $(TALL_DEF)
	$(PICTURE)

# CONGESTION
# The global router's guides against the track supply, per layer, in the band between the columns, at the core's
# full-width ends and over the columns, with the classes of wire that fill the hottest places. The compact level's
# rule writes the global-route DEF. Its write does not stop on an error, so a DEF older than the database fails here.
TALL_GRT_DEF = $(TALL_RESULTS)/5_1_grt.def

.PHONY: tall-congestion tall-placement-map

tall-congestion: $(TALL_RESULTS)/5_1_grt.odb $(TALL_RESULTS)/route.guide
	$(TALL_MAKE) $(TALL_GRT_DEF)
	test $(TALL_GRT_DEF) -nt $(TALL_RESULTS)/5_1_grt.odb || { echo "FAIL no fresh $(TALL_GRT_DEF)"; exit 1; }
	set -o pipefail; python3 scripts/congestion_map.py --def $(TALL_GRT_DEF) --guides $(TALL_RESULTS)/route.guide \
		--band-x $(wordlist 4,5,$(shell grep '^export LOGIC_BAND_X' $(TALL_FLOORPLAN))) --png $(TALL)/congestion.png \
		| tee $(TALL)/congestion.txt

# PLACEMENT AGAINST THE DATA FLOW
tall-placement-map: $(TALL_PLACED_DEF)
	set -o pipefail; python3 scripts/placement_map.py --def $< --flow north-south | tee $(TALL)/placement_map.txt
	python3 scripts/placement_picture.py --def $< --flow --width 400 --out $(TALL)/placement_map.png

# PLACEMENT TRIALS
# Each trial runs the level to global route in a folder of its own (build/tall-NAME) with the settings of
# flow/tall/trial_NAME.mk, which hold some units to the ends of the core.
TALL_TRIALS = north ends ends_60-40 ends_60-60

.PHONY: $(addprefix tall-trial-,$(TALL_TRIALS))

$(addprefix tall-trial-,$(TALL_TRIALS)): tall-trial-%:
	$(subst COMPACT_LEVEL=tall ,COMPACT_LEVEL=tall-$* ,$(subst COMPACT_CONFIG=flow/tall/config.mk,COMPACT_CONFIG=flow/tall/trial_$*.mk,$(TALL_MAKE))) \
		COMPACT_PLACE_STEPS="$(TALL_PLACE_STEPS) flow/tall/regions.tcl flow/tall/trial_north.mk" compact-grt compact-figures
