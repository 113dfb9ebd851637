# LOW-POWER DERIVATIVE
# The compact level with each SRAM clocked through a gate of its own. It runs the compact level's rules with its own
# sources, settings, build folder and sign-off configuration.

LP = $(BUILD)/lp
LP_PATCHES = $(ECO3_PATCHES) $(sort $(wildcard lp/*.patch))
LP_LAYOUT = $(LP)/layout
LP_RESULTS = $(LP_LAYOUT)/results/asap7/elmvale_csi/base
LP_PLACED_DEF = $(LP_RESULTS)/3_place.def
LP_DEF = $(LP_LAYOUT)/final.def
LP_NETLIST = $(LP)/synth/elmvale_csi.v
LP_SIGNOFF_RUN ?= elmvale_csi_lp

LP_MAKE = $(MAKE) --no-print-directory COMPACT_LEVEL=lp COMPACT_PATCHES="$(LP_PATCHES)" \
	COMPACT_CONFIG=flow/lp/config.mk COMPACT_CTS_STEPS="flow/lp/cts_pre.tcl flow/lp/cts_post.tcl" \
	COMPACT_SIGNOFF_CONFIG=signoff/elmvale_csi_lp.toml COMPACT_SIGNOFF_RUN=$(LP_SIGNOFF_RUN) \
	COMPACT_REFERENCE_LABEL=compact COMPACT_B1_DEF=$(COMPACT_DEF) \
	COMPACT_B1_PARASITICS=$(BUILD)/signoff/elmvale_csi_compact/parasitics COMPACT_REFERENCE_DEF=$(COMPACT_DEF)

LP_STEPS = sources synth place cts grt layout timing figures congestion early checks checks-fails layout-check \
	layout-check-fails spares spares-fails clock-arrival clock-arrival-fails reset-known-fails

.PHONY: $(addprefix lp-,$(LP_STEPS))

$(addprefix lp-,$(LP_STEPS)):
	$(LP_MAKE) $(patsubst lp-%,compact-%,$@)

# The landing checks hold the placed layout to the placed compact layout's pins.
.PHONY: lp-layout-check-placed

lp-layout-check-placed:
	$(LP_MAKE) compact-layout-check COMPACT_CHECK_DEF=$(LP_PLACED_DEF) COMPACT_REFERENCE_DEF=$(COMPACT_PLACED_DEF)

# PICTURES
doc/lp_layout.png: $(LP_DEF)
	$(PICTURE)
