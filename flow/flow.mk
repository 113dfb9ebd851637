# LAYOUT

SYNTH_NETLIST ?= build/synth/elmvale_csi.v
FLOW_SDC ?= constraints/flow.sdc
LAYOUT_CONFIG ?= flow/config.mk
LAYOUT_DIR ?= build/layout
LAYOUT_CORES ?= 8
PICTURE_EXE ?= openroad

LAYOUT_RESULTS = $(LAYOUT_DIR)/results/asap7/elmvale_csi/base
LAYOUT_REPORTS = $(LAYOUT_DIR)/reports/asap7/elmvale_csi/base
LAYOUT_LOGS = $(LAYOUT_DIR)/logs/asap7/elmvale_csi/base
LAYOUT_FLOORPLAN_DEF = $(LAYOUT_RESULTS)/2_floorplan.def
PLACED_DEF = $(LAYOUT_RESULTS)/3_place.def
PLATFORM_LEF = $(FLOW_HOME)/platforms/asap7/lef
LAYOUT_LEFS = $(PLATFORM_LEF)/asap7_tech_1x_201209.lef \
	$(foreach flavour,L SL R,$(PLATFORM_LEF)/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
	$(PLATFORM_LEF)/fakeram_256x64.lef

# The platform's own list bars the scan flops, and the command line is the only place that
# overrides it. DFFHQx4 has no scan twin, so it stays barred, and the RVT cells have no LEF here.
LAYOUT_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* *_ASAP7_75t_R ICG* SDFL* DFFHQx* DFFL* DHL* DLL*

# The flow dates the floorplan steps by their hook scripts as well, which a fresh checkout makes
# new. The content stamps below judge those scripts, so the flow takes them as old.
LAYOUT_HOOKS = $(foreach hook,pins macros tapcell pdn,$(abspath flow/$(hook).tcl))

# The flow's GDS merge also waits on its phony check for KLayout, which would merge the GDS again
# at every call, so that check is taken as done. The merge still follows the final DEF.
# Words: settings, layout folder. A metal-only level runs the flow in the folder of the layout that it changes.
layout_make = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(abspath $(1)) \
	WORK_HOME=$(abspath $(2)) \
	OPENROAD_EXE=$(PNR_EXE) \
	FLOW_SDC=$(abspath $(FLOW_SDC)) \
	NUM_CORES=$(LAYOUT_CORES) \
	DONT_USE_CELLS='$(LAYOUT_DONT_USE)' \
	-o $(abspath $(2))/results/asap7/elmvale_csi/base/1_2_yosys.v \
	-o $(abspath $(2))/results/asap7/elmvale_csi/base/1_2_yosys.sdc \
	$(foreach hook,$(LAYOUT_HOOKS),-o $(hook)) \
	-o check-klayout

LAYOUT_MAKE = $(call layout_make,$(LAYOUT_CONFIG),$(LAYOUT_DIR))

.PHONY: place layout layout-floorplan layout-place layout-cts layout-grt layout-route layout-finish \
	layout-timing layout-stage-def layout-figures layout-audit layout-check layout-check-fails layout-clean

# NETLIST AND FLOORPLAN SETTINGS
$(LAYOUT_RESULTS)/1_2_yosys.v: $(SYNTH_NETLIST)
	mkdir -p $(@D)
	cp $< $@

$(LAYOUT_RESULTS)/1_2_yosys.sdc: $(call content_stamp,layout_sdc,$(FLOW_SDC))
	mkdir -p $(@D)
	cp $(FLOW_SDC) $@

# A level that keeps a released outline names its settings in LAYOUT_FLOORPLAN, in place of sizing
# the core from its netlist.
ifdef LAYOUT_FLOORPLAN
$(LAYOUT_DIR)/floorplan.mk: $(call content_stamp,floorplan,$(LAYOUT_FLOORPLAN))
	mkdir -p $(@D)
	cp $(LAYOUT_FLOORPLAN) $@
else
$(LAYOUT_DIR)/floorplan.mk: $(SYNTH_NETLIST) $(call content_stamp,floorplan,flow/floorplan.py flow/config.mk)
	mkdir -p $(@D)
	python3 flow/floorplan.py --config flow/config.mk --netlist $(SYNTH_NETLIST) \
		$(foreach lef,$(LAYOUT_LEFS),--lef $(lef)) --out $@
endif

# STAGE INPUTS
# The flow holds the copied netlist old and does not follow its hooks, so a new netlist, new
# constraints, a changed placement script or new fixed floorplan settings start the layout afresh. The settings and hooks of
# a later stage restart the flow from that stage, and the stages after it follow the dates of
# the flow's databases.
PLACE_INPUTS = $(FLOW_SDC) flow/config.mk flow/floorplan.py flow/layer_rc.tcl flow/macros.tcl flow/pdn.tcl \
	flow/pin_order.txt flow/pins.tcl flow/port_buffers.tcl flow/scan_stitch.tcl flow/scan_swap.tcl \
	flow/spares.tcl flow/tapcell.tcl $(LAYOUT_PLACE_INPUTS) $(LAYOUT_FLOORPLAN)
CTS_INPUTS = flow/cts.mk flow/cts_pre.tcl flow/cts_post.tcl $(LAYOUT_CTS_INPUTS)
ROUTE_INPUTS = flow/route.mk flow/fill_pre.tcl $(LAYOUT_ROUTE_INPUTS)
FINISH_INPUTS = flow/finish.mk flow/final_timing.tcl $(LAYOUT_FINISH_INPUTS)

$(LAYOUT_DIR)/inputs.stamp: $(SYNTH_NETLIST) $(call content_stamp,layout,$(PLACE_INPUTS))
	mkdir -p $(LAYOUT_RESULTS)
	rm -f $(LAYOUT_RESULTS)/1_synth.odb
	touch $@

$(LAYOUT_DIR)/cts.stamp: $(call content_stamp,layout_cts,$(CTS_INPUTS))
	mkdir -p $(LAYOUT_RESULTS)
	rm -f $(LAYOUT_RESULTS)/4_1_cts.odb
	touch $@

$(LAYOUT_DIR)/route.stamp: $(call content_stamp,layout_route,$(ROUTE_INPUTS))
	mkdir -p $(LAYOUT_RESULTS)
	rm -f $(LAYOUT_RESULTS)/5_1_grt.odb
	touch $@

$(LAYOUT_DIR)/finish.stamp: $(call content_stamp,layout_finish,$(FINISH_INPUTS))
	mkdir -p $(LAYOUT_RESULTS)
	rm -f $(LAYOUT_RESULTS)/6_1_fill.odb
	touch $@

LAYOUT_INPUTS = $(LAYOUT_RESULTS)/1_2_yosys.v $(LAYOUT_RESULTS)/1_2_yosys.sdc $(LAYOUT_DIR)/floorplan.mk \
	$(LAYOUT_DIR)/inputs.stamp

# STAGES
# A DEF is written again only when its database is newer, so that a stage with nothing to do
# leaves its DEF and the DEF's date as they were.
layout-floorplan: $(LAYOUT_INPUTS)
	@test -n "$(PNR_EXE)" || { echo "PNR_EXE is not set, see tools/tools.mk"; exit 1; }
	$(LAYOUT_MAKE) floorplan
	test $(LAYOUT_FLOORPLAN_DEF) -nt $(LAYOUT_RESULTS)/2_floorplan.odb || \
		$(LAYOUT_MAKE) run RUN_SCRIPT=$(abspath flow/write_def.tcl) LAYOUT_STAGE=2_floorplan \
		RUN_LOG_NAME_STEM=2_floorplan_def

layout-place: layout-floorplan
	$(LAYOUT_MAKE) place
	test $(PLACED_DEF) -nt $(LAYOUT_RESULTS)/3_place.odb || \
		$(LAYOUT_MAKE) run RUN_SCRIPT=$(abspath flow/write_def.tcl) LAYOUT_STAGE=3_place \
		RUN_LOG_NAME_STEM=3_place_def

place: layout-place

$(PLACED_DEF): layout-place

layout-cts: layout-place $(LAYOUT_DIR)/cts.stamp
	$(LAYOUT_MAKE) cts

# Congestion is judged at this stage (make layout-figures gives the overflow), before detailed routing.
layout-grt: layout-cts $(LAYOUT_DIR)/route.stamp
	$(LAYOUT_MAKE) grt

layout-route: layout-grt
	$(LAYOUT_MAKE) route

layout-finish: layout-route $(LAYOUT_DIR)/finish.stamp
	$(LAYOUT_MAKE) finish

# FINAL FILES
# The sign-off configuration reads the DEF, written from the final database, and the GDS.
FINAL_DEF = $(LAYOUT_DIR)/final.def
FINAL_GDS = $(LAYOUT_DIR)/final.gds

# The GDS writer dates the library and every structure with the time of writing, so two writes of one
# database differ. A level's final GDS is the flow's with those dates cleared, and this step alone
# follows a change of the script that clears them.
GDS_DATES_STAMP = $(call content_stamp,gds_dates,scripts/gds_dates.py)

layout: layout-finish
	test $(FINAL_DEF) -nt $(LAYOUT_RESULTS)/6_final.odb || \
		$(LAYOUT_MAKE) run RUN_SCRIPT=$(abspath flow/write_def.tcl) LAYOUT_STAGE=6_final \
		LAYOUT_DEF=$(abspath $(FINAL_DEF)) RUN_LOG_NAME_STEM=6_final_def
	test $(FINAL_GDS) -nt $(LAYOUT_RESULTS)/6_final.gds -a $(FINAL_GDS) -nt $(GDS_DATES_STAMP) || \
		python3 scripts/gds_dates.py $(LAYOUT_RESULTS)/6_final.gds --out $(FINAL_GDS)

$(FINAL_DEF) $(FINAL_GDS): layout

# REPRODUCIBLE GDS
# The flow's GDS step runs twice on copies of a level's final DEF, one second apart, and the two final
# GDS files must be equal to each other and to the level's own. B1 is checked with GDS_TWICE_VARIANT=eco2
# and GDS_TWICE_FINAL=build/eco2/final.gds.
GDS_TWICE = $(BUILD)/gds-twice
GDS_TWICE_LAYOUT ?= $(LAYOUT_DIR)
GDS_TWICE_VARIANT ?= base
GDS_TWICE_FINAL ?= $(FINAL_GDS)
GDS_TWICE_RESULTS = results/asap7/elmvale_csi/$(GDS_TWICE_VARIANT)

.PHONY: gds-write gds-twice gds-twice-fails

gds-write:
	$(LAYOUT_MAKE) FLOW_VARIANT=$(GDS_TWICE_VARIANT) do-gds > $(LAYOUT_DIR)/gds.log 2>&1 || \
		{ tail -5 $(LAYOUT_DIR)/gds.log; exit 1; }
	python3 scripts/gds_dates.py $(LAYOUT_DIR)/$(GDS_TWICE_RESULTS)/6_final.gds --out $(FINAL_GDS)

# Words: two GDS files.
same_gds = sha256sum $(1) $(2); cmp $(1) $(2)

gds-twice:
	rm -rf $(GDS_TWICE)
	for write in first second; do \
		mkdir -p $(GDS_TWICE)/$$write/$(GDS_TWICE_RESULTS) $(GDS_TWICE)/$$write/logs/asap7/elmvale_csi/$(GDS_TWICE_VARIANT); \
		cp $(GDS_TWICE_LAYOUT)/floorplan.mk $(GDS_TWICE)/$$write/; \
		cp $(GDS_TWICE_LAYOUT)/$(GDS_TWICE_RESULTS)/6_final.def $(GDS_TWICE)/$$write/$(GDS_TWICE_RESULTS)/; \
		sleep 1; \
		$(MAKE) --no-print-directory gds-write LAYOUT_DIR=$(GDS_TWICE)/$$write || exit 1; \
	done
	$(call same_gds,$(GDS_TWICE)/first/final.gds,$(GDS_TWICE)/second/final.gds)
	$(call same_gds,$(GDS_TWICE)/first/final.gds,$(GDS_TWICE_FINAL))

# The flow's own two writes, before their dates are cleared, must fail the same comparison.
gds-twice-fails: gds-twice
	! { $(call same_gds,$(GDS_TWICE)/first/$(GDS_TWICE_RESULTS)/6_final.gds,$(GDS_TWICE)/second/$(GDS_TWICE_RESULTS)/6_final.gds); }

# TIMING OF A STAGE
# Placement estimates, at the stage named by LAYOUT_TIMING_STAGE. The final report times the
# extracted layout itself.
LAYOUT_TIMING_STAGE ?= 3_place

layout-timing: layout-place
	$(LAYOUT_MAKE) run RUN_SCRIPT=$(abspath flow/report_timing.tcl) LAYOUT_STAGE=$(LAYOUT_TIMING_STAGE) \
		RUN_LOG_NAME_STEM=$(LAYOUT_TIMING_STAGE)_timing

# The DEF of any saved stage, such as 5_1_grt for the congestion map.
layout-stage-def:
	$(LAYOUT_MAKE) run RUN_SCRIPT=$(abspath flow/write_def.tcl) LAYOUT_STAGE=$(LAYOUT_STAGE) \
		RUN_LOG_NAME_STEM=$(LAYOUT_STAGE)_def

layout-figures:
	python3 flow/stage_figures.py $(LAYOUT_LOGS)

# The audit fails on a loose supply pin, a broken grid or an illegal macro. Constraint gaps are
# left to the early sign-off run on the placed DEF.
layout-audit: layout-place
	$(LAYOUT_MAKE) run RUN_SCRIPT=$(abspath flow/audit.tcl) LAYOUT_STAGE=3_place \
		RUN_LOG_NAME_STEM=3_place_audit

# CHECK AND PICTURE
layout-check: layout-place
	python3 scripts/check_floorplan.py --config flow/config.mk --settings $(LAYOUT_DIR)/floorplan.mk \
		--pin-order flow/pin_order.txt --floorplan $(LAYOUT_FLOORPLAN_DEF) \
		--placed $(PLACED_DEF) $(foreach lef,$(LAYOUT_LEFS),--lef $(lef))

PICTURE = QT_QPA_PLATFORM=offscreen PICTURE_LEFS='$(LAYOUT_LEFS)' PICTURE_DEF=$< PICTURE_FILE=$@ \
	$(PICTURE_EXE) -exit -no_init flow/picture.tcl

doc/placed.png: $(PLACED_DEF)
	$(PICTURE)

doc/layout.png: $(FINAL_DEF)
	$(PICTURE)

# The check must fail on a turned macro, a broken scan chain and two pins out of order.
layout-check-fails: layout-place
	mkdir -p $(LAYOUT_DIR)/bad
	sed -E -e '0,/(fakeram_256x64 \+ FIXED \( -?[0-9]+ -?[0-9]+ \)) N /s//\1 E /' \
		-e '0,/ SI \)/s// D )/' $(PLACED_DEF) > $(LAYOUT_DIR)/bad/3_place.def
	sed -e 's/ sinr_data\[0\]$$/ sinr_data[1]/; t' -e 's/ sinr_data\[1\]$$/ sinr_data[0]/' \
		flow/pin_order.txt > $(LAYOUT_DIR)/bad/pin_order.txt
	! python3 scripts/check_floorplan.py --config flow/config.mk --settings $(LAYOUT_DIR)/floorplan.mk \
		--pin-order $(LAYOUT_DIR)/bad/pin_order.txt --floorplan $(LAYOUT_FLOORPLAN_DEF) \
		--placed $(LAYOUT_DIR)/bad/3_place.def $(foreach lef,$(LAYOUT_LEFS),--lef $(lef))

layout-clean:
	rm -rf $(LAYOUT_DIR)

# PROJECT CHECKS
# Other make includes add their targets here, and make signoff runs each of them.
OWN_CHECKS ?=
OWN_CHECKS += layout-check layout-check-fails layout-constraints layout-constraints-fails
