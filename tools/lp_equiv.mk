# EQUIVALENCE BETWEEN LEVELS WITH GATED MACROS
# A macro that the checker keeps as a box is compared at its pins, and a clock pin behind a gate never matches a free
# one, whatever the gate's enable. These jobs therefore read every macro as its simulation model, synthesized to
# cells, so that the gate in front of it is proved as the enable of the model's words and read register.
LEVEL_EQUIV_WALL ?= 1800
LEVEL_EQUIV_THREADS ?= 4
LEVEL_EQUIV_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*
MACRO_MODEL_TOP ?= fakeram_256x64
CELL_LIBERTY = $(filter-out %/$(MACRO_MODEL_TOP).lib,$(LIBERTY))

# Words: model source, output folder.
define synthesize_macro_model
	mkdir -p $(2)
	$(SYNTH_EXE) --top $(MACRO_MODEL_TOP) $(foreach lib,$(CELL_LIBERTY),--lib $(lib)) --threads $(LEVEL_EQUIV_THREADS) \
		--mem-max-bits 16384 $(foreach cell,$(LEVEL_EQUIV_DONT_USE),--dont-use '$(cell)') --same-polarity \
		-o $(2)/$(MACRO_MODEL_TOP).v $(1) > $(2)/synth.log 2>&1 || { tail -20 $(2)/synth.log; exit 1; }
	grep -h '^Note: \[FLOW-040\]' $(2)/synth.log
endef

# One unit of a level on its own, with its macros as instances and its clock gates kept.
# Words: top module, sources, output netlist.
define synthesize_unit
	mkdir -p $(dir $(3))
	$(SYNTH_EXE) --top $(1) $(foreach lib,$(LIBERTY),--lib $(lib)) --threads $(LEVEL_EQUIV_THREADS) \
		$(foreach cell,$(LEVEL_EQUIV_DONT_USE),--dont-use '$(cell)') --same-polarity -o $(3) $(2) > $(3).log 2>&1 \
		|| { tail -20 $(3).log; exit 1; }
	grep -h '^Note: \[FLOW-040\]' $(3).log
endef

# The block's reference takes LANE_GROUPS and leaves out scan_out, as in the block's own job.
# Words: top module, RTL and model sources, output reference.
define level_reference
	mkdir -p $(dir $(3))
	$(SYNTH_EXE) ref --top $(1) $(foreach lib,$(CELL_LIBERTY),--lib $(lib)) \
		$(if $(filter $(TOP),$(1)),-G LANE_GROUPS=$(LANE_GROUPS) --remove-port scan_out) \
		--findings $(3).findings -o $(3) $(2) > $(3).log 2>&1 || { cat $(3).log; exit 1; }
endef

# Only the expected exit status passes. Status 2 (no answer) is neither a pass nor a found difference.
# Words: top module, job folder, reference, netlist, model netlist, expected exit status, further options of the job.
define level_equiv
	python3 tools/equiv_job.py --top $(1) --reference $(3) --netlist $(4) --model $(5) --clock-gates-as-enables \
		$(foreach lib,$(CELL_LIBERTY),--liberty $(lib)) --wall $(LEVEL_EQUIV_WALL) --threads $(LEVEL_EQUIV_THREADS) \
		--work $(2) $(7)
	cd $(2) && { $(EQUIV) --config job.yaml; status=$$?; }; \
		echo "equivalence exit status $$status"; test $$status -eq $(6)
endef
