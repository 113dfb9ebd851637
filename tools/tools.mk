# TOOLS
SYNTH_EXE ?= /usr/local/bin/gatesyn
PNR_EXE ?= /usr/local/bin/laypnr
SIM ?= /usr/local/bin/poppy
EQUIV ?= /usr/local/bin/eqcheck

BUILD ?= build
LANE_GROUPS ?= 3
TOP ?= elmvale_csi
RTL ?= $(if $(wildcard design.json),\
	$(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))"),\
	rtl/exp_table_pkg.sv $(filter-out rtl/exp_table_pkg.sv,$(wildcard rtl/*.sv)))

# Slow-corner views that synthesis maps to, for counting and equivalence.
LIBERTY_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
LIBERTY = $(foreach vt,LVT SLVT,$(foreach group,AO INVBUF OA SEQ SIMPLE,\
	$(wildcard $(LIBERTY_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_2*))) \
	$(LIBERTY_DIR)/fakeram_256x64.lib

# SYNTHESIS
SYNTH_DIR ?= $(BUILD)/synth
SYNTH_NETLIST := $(SYNTH_DIR)/$(TOP).v
SYNTH_SDC ?= constraints/flow.sdc
SYNTH_INPUTS = $(RTL) tools/synth.tcl $(SYNTH_SDC)

# Words: lane groups, output folder.
define synthesize
	mkdir -p $(2)
	rm -rf $(2)/stages
	$(SYNTH_EXE) tools/synth.tcl -lane_groups $(1) -sdc $(SYNTH_SDC) -netlist $(2)/$(TOP).v -summary $(2)/summary.txt \
		-stages $(2)/stages $(RTL) > $(2)/synth.log 2>&1 || { tail -20 $(2)/synth.log; exit 1; }
	grep -h '^Note: \[FLOW-040\]' $(2)/synth.log
	cat $(2)/summary.txt
endef

.PHONY: synth synth-sizes cells equiv equiv-swapped

synth: $(SYNTH_NETLIST)

$(SYNTH_NETLIST): $(call content_stamp,synth,LANE_GROUPS=$(LANE_GROUPS) $(SYNTH_INPUTS))
	$(call synthesize,$(LANE_GROUPS),$(SYNTH_DIR))

# One build for each size that the architecture allows, for the size record.
synth-sizes: $(foreach groups,1 2 3,$(BUILD)/synth/groups_$(groups)/$(TOP).v)

$(BUILD)/synth/groups_%/$(TOP).v: $(call content_stamp,synth_sizes,$(SYNTH_INPUTS))
	$(call synthesize,$*,$(@D))

# CELL COUNT
NETLIST ?= $(SYNTH_NETLIST)

cells: $(NETLIST)
	$(SYNTH_EXE) counts $(foreach lib,$(LIBERTY),--lib $(lib)) --top $(TOP) -o $(NETLIST:.v=.counts) $(NETLIST)
	grep -h ' cells$$' $(NETLIST:.v=.counts)

# EQUIVALENCE
# The checker refuses paths through a symbolic link, so the job lies in the real build folder.
EQUIV_DIR = $(shell realpath -m $(BUILD))/equiv
EQUIV_WALL ?= 3600
EQUIV_THREADS ?= 8
EQUIV_REFERENCE = $(SYNTH_DIR)/reference.v

$(EQUIV_REFERENCE): $(call content_stamp,reference,LANE_GROUPS=$(LANE_GROUPS) $(RTL))
	mkdir -p $(@D)
	$(SYNTH_EXE) ref --top $(TOP) $(foreach lib,$(LIBERTY),--lib $(lib)) -G LANE_GROUPS=$(LANE_GROUPS) \
		--remove-port scan_out --findings $@.findings -o $@ $(RTL)

# Words: job folder, further options of the job.
define equiv_job
	python3 tools/equiv_job.py --top $(TOP) --reference $(EQUIV_REFERENCE) --netlist $(NETLIST) \
		--stages $(SYNTH_DIR)/stages $(foreach lib,$(LIBERTY),--liberty $(lib)) \
		--wall $(EQUIV_WALL) --threads $(EQUIV_THREADS) --work $(1) $(2)
endef

equiv: $(NETLIST) $(SYNTH_NETLIST) $(EQUIV_REFERENCE)
	$(call equiv_job,$(EQUIV_DIR))
	cd $(EQUIV_DIR) && $(EQUIV) --config job.yaml

# The same job on a copy with one gate changed must not pass.
equiv-swapped: $(NETLIST) $(SYNTH_NETLIST) $(EQUIV_REFERENCE)
	$(call equiv_job,$(EQUIV_DIR)-swapped,--swap-gate)
	cd $(EQUIV_DIR)-swapped && { $(EQUIV) --config job.yaml; status=$$?; }; \
		echo "equivalence exit status $$status"; test $$status -eq 1

# PATCH LOGIC OF AN ECO
# Words: source, output folder, top module. A patch is combinational and is mapped for area.
PATCH_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFF* *_ASAP7_75t_R
define synthesize_patch
	mkdir -p $(2)
	$(SYNTH_EXE) --top $(3) $(foreach lib,$(filter-out %fakeram_256x64.lib,$(LIBERTY)),--lib $(lib)) --threads 4 \
		$(foreach cell,$(PATCH_DONT_USE),--dont-use '$(cell)') --same-polarity -o $(2)/patch.v $(1) \
		> $(2)/synth.log 2>&1 || { tail -20 $(2)/synth.log; exit 1; }
	grep -h '^Note: \[FLOW-040\]' $(2)/synth.log
endef
