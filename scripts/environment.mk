# SIGN-OFF ENVIRONMENT
# Everything that make signoff reads from outside the checkout, checked in seconds before anything is built, so that
# a missing item stops the run at its start and not hours later. Each subject is quoted, so that an empty variable
# stays a word of its own.
ENVIRONMENT_PLATFORM = $(FLOW_HOME)/platforms/asap7
ENVIRONMENT_CORNERS = SS TT FF
ENVIRONMENT_LIBERTY = $(foreach corner,$(ENVIRONMENT_CORNERS),\
	$(foreach vt,LVT SLVT,$(foreach group,AO INVBUF OA SEQ SIMPLE,\
		$(LIBERTY_DIR)/asap7sc7p5t_$(group)_$(vt)_$(corner)_nldm_2*)) \
	$(LIBERTY_DIR)/asap7sc7p5t_INVBUF_RVT_$(corner)_nldm_220122.lib.gz) \
	$(LIBERTY_DIR)/fakeram_256x64.lib
ENVIRONMENT_SHELL_TOOLS = awk sed diff cmp sha256sum

# KIT
ENVIRONMENT_ITEMS = set 'PDK_ROOT=$(PDK_ROOT)' 'the layer map of the kit is read below it, for the changed-mask list'
ENVIRONMENT_ITEMS += $(if $(PDK_ROOT),file '$(MASKS_LAYER_MAP)' 'the layer map of the kit for the changed-mask list')

# FLOW AND PLATFORM
ENVIRONMENT_ITEMS += set 'FLOW_HOME=$(FLOW_HOME)' 'the flow and its ASAP7 platform are read below it'
ENVIRONMENT_ITEMS += $(if $(FLOW_HOME), \
	file '$(FLOW_HOME)/Makefile' 'the flow that runs every layout stage' \
	folder '$(FLOW_HOME)/scripts' 'the scripts of the flow' \
	folder '$(ENVIRONMENT_PLATFORM)' 'the ASAP7 platform of the flow' \
	file '$(ENVIRONMENT_PLATFORM)/config.mk' 'the settings of the platform' \
	file '$(ENVIRONMENT_PLATFORM)/setRC.tcl' 'the wire parasitics of the platform' \
	folder '$(ENVIRONMENT_PLATFORM)/gds' 'the cell GDS of the final merge' \
	$(foreach lef,$(LAYOUT_LEFS),file '$(lef)' 'a LEF view of the layout') \
	$(foreach lib,$(ENVIRONMENT_LIBERTY),file '$(lib)' 'a Liberty view of synthesis and the own timing checks') \
	file '$(CELL_MODEL_DIR)/asap7sc7p5t_*.v' 'the simulation models of the cells' \
	file '$(CELL_MODEL_DIR)/empty.v' 'the simulation models of the cells')

# TOOLS
ENVIRONMENT_ITEMS += \
	command '$(SYNTH_EXE)' 'synthesis in SYNTH_EXE' \
	command '$(PNR_EXE)' 'the router and the flow in PNR_EXE' \
	$(if $(filter-out $(PNR_EXE),$(CHECK_TIMER)),command '$(CHECK_TIMER)' 'the timer of the own checks in CHECK_TIMER') \
	command '$(SIM)' 'the simulator in SIM' \
	command '$(EQUIV)' 'the equivalence checker in EQUIV' \
	command '$(or $(firstword $(KLAYOUT_CMD)),klayout)' 'the GDS merge of the flow' \
	command signoff 'the sign-off' \
	command python3 'the scripts of the own checks' \
	module '$(MASKS_PYTHON):klayout.db' 'the changed-mask list in PYTHON_EXE or else python3' \
	command patch 'the sources of each level' \
	command timeout 'the time limit of each simulation' \
	$(foreach tool,$(ENVIRONMENT_SHELL_TOOLS),command $(tool) 'the recipes of the own checks')

# LOCK
ENVIRONMENT_ITEMS += lock - 'the locked files that the sign-off compares the project with'

.PHONY: signoff-environment signoff-environment-fails

signoff-environment:
	@bash scripts/check_environment.sh $(ENVIRONMENT_ITEMS)

# Without PDK_ROOT and with the flow in an empty folder, the check must name the kit, the flow and its platform once
# each, and still reach the end of its list.
signoff-environment-fails:
	flow=$$(mktemp -d); \
		output=$$($(MAKE) --no-print-directory signoff-environment PDK_ROOT= FLOW_HOME=$$flow 2>&1); \
		status=$$?; rmdir $$flow; echo "$$output"; \
		test $$status -ne 0 && ! grep -q '^PASS' <<< "$$output" \
		&& grep -q '^FAIL environment: PDK_ROOT is not set ' <<< "$$output" \
		&& grep -q "^FAIL environment: no file $$flow/Makefile " <<< "$$output" \
		&& grep -q "^FAIL environment: no folder $$flow/scripts " <<< "$$output" \
		&& grep -q "^FAIL environment: no folder $$flow/platforms/asap7 " <<< "$$output" \
		&& ! grep -q "^FAIL environment: .*$$flow/platforms/asap7/" <<< "$$output" \
		&& grep -Eq '^environment: [0-9]+ of [0-9]+ items missing$$' <<< "$$output"
