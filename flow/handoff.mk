# HAND-OFF VIEWS

HANDOFF_DIR ?= $(BUILD)/handoff
HANDOFF_WORK = $(HANDOFF_DIR)/work
HANDOFF_MODES = func shift
HANDOFF_CORNERS = slow typical fast
FINAL_RESULTS = $(LAYOUT_RESULTS)/6_final

HANDOFF_SPEF = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(TOP)_$(corner).spef)
HANDOFF_LIBS = $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
	$(HANDOFF_DIR)/$(TOP)_$(mode)_$(corner).lib))
HANDOFF_SDC = $(HANDOFF_MODES:%=$(HANDOFF_DIR)/%.sdc)
HANDOFF_VIEWS = $(HANDOFF_DIR)/$(TOP).gds $(HANDOFF_DIR)/$(TOP).lef $(HANDOFF_DIR)/$(TOP).v $(HANDOFF_SPEF) \
	$(HANDOFF_LIBS) $(HANDOFF_SDC) $(HANDOFF_DIR)/pin_order.txt $(HANDOFF_DIR)/scan_chains.txt

.PHONY: handoff handoff-views

# The layout is brought up to date first, as for sign-off. handoff-views alone takes the final database as it is.
handoff: layout
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) handoff-views

handoff-views: $(HANDOFF_VIEWS)
	ls -l $(HANDOFF_VIEWS)

# COPIES
$(HANDOFF_DIR)/$(TOP).gds: $(FINAL_RESULTS).gds
	mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/$(TOP).v: $(FINAL_RESULTS).v
	mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/scan_chains.txt: $(LAYOUT_REPORTS)/scan_chains.txt
	mkdir -p $(@D)
	cp $< $@

$(HANDOFF_SDC): $(HANDOFF_DIR)/%.sdc: $(call content_stamp,handoff_sdc,$(HANDOFF_MODES:%=constraints/%.sdc))
	mkdir -p $(@D)
	cp constraints/$*.sdc $@

$(HANDOFF_DIR)/pin_order.txt: $(call content_stamp,handoff_pins,flow/pin_order.txt)
	mkdir -p $(@D)
	cp flow/pin_order.txt $@

# ABSTRACT AND PARASITICS
$(HANDOFF_DIR)/$(TOP).lef $(HANDOFF_SPEF) &: $(FINAL_RESULTS).odb \
		$(call content_stamp,handoff_layout,flow/handoff_layout.tcl flow/layer_rc.tcl)
	mkdir -p $(HANDOFF_WORK)
	$(LAYOUT_MAKE) run RUN_SCRIPT=$(abspath flow/handoff_layout.tcl) LAYOUT_STAGE=6_final \
		LOG_DIR=$(abspath $(HANDOFF_WORK)) RUN_LOG_NAME_STEM=layout \
		HANDOFF_LEF=$(abspath $(HANDOFF_DIR)/$(TOP).lef) HANDOFF_SPEF='$(abspath $(HANDOFF_SPEF))'

# TIMING MODELS
# A model counts the inputs' driving cell into every arc, so it is written from constraints without one.
$(HANDOFF_MODES:%=$(HANDOFF_WORK)/%.sdc): $(HANDOFF_WORK)/%.sdc: \
		$(call content_stamp,handoff_sdc,$(HANDOFF_MODES:%=constraints/%.sdc))
	mkdir -p $(@D)
	grep -v '^ *set_driving_cell' constraints/$*.sdc > $@

# The stem is MODE_CORNER.
model_mode = $(firstword $(subst _, ,$*))
model_corner = $(lastword $(subst _, ,$*))

$(HANDOFF_DIR)/$(TOP)_%.lib: $(FINAL_RESULTS).odb $(HANDOFF_SPEF) $(HANDOFF_MODES:%=$(HANDOFF_WORK)/%.sdc) \
		$(call content_stamp,handoff_timing,flow/handoff_timing.tcl)
	$(LAYOUT_MAKE) run RUN_SCRIPT=$(abspath flow/handoff_timing.tcl) LAYOUT_STAGE=6_final \
		LOG_DIR=$(abspath $(HANDOFF_WORK)) RUN_LOG_NAME_STEM=timing_$* \
		HANDOFF_CORNER=$(model_corner) HANDOFF_SDC=$(abspath $(HANDOFF_WORK)/$(model_mode).sdc) \
		HANDOFF_SPEF=$(abspath $(HANDOFF_DIR)/$(TOP)_$(model_corner).spef) \
		HANDOFF_LIBRARY=$(TOP)_$* HANDOFF_LIB=$(abspath $@)
