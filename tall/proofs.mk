# PROOFS OF THE TALL LEVEL
TALL_PROOFS = $(shell realpath -m $(BUILD))/tall-proofs
TALL_ROUTED_NETLIST = $(TALL_RESULTS)/6_final.v
TALL_PLACED_NETLIST = $(TALL_PROOFS)/placed/3_place.v
TALL_PROOF_NETLIST ?= $(TALL_ROUTED_NETLIST)
TALL_UNIT_GOLDEN = $(addprefix $(ECO4)/src/rtl/,macro_clock_gate.sv sram_256x64.sv sinr_buffer.sv)
TALL_UNIT_SOURCES = $(addprefix $(TALL)/src/rtl/,macro_clock_gate.sv sram_256x64.sv sinr_buffer.sv)
TALL_UNIT_SWAPPED_GATES = $(foreach macro,0 1,'g_bank[0].g_macro[$(macro)].u_sram.u_clock_gate.u_icg')

.PHONY: tall-equiv-b3 tall-equiv-b3-fails

# EQUIVALENCE WITH B3
# The golden is B3's RTL as the B3 level holds it, with scan_en held low and scan_out left out. Each macro is its
# simulation model on both sides, so that each SRAM clock gate is proved as an enable (tools/lp_equiv.mk). The block
# job takes the routed netlist unless TALL_PROOF_NETLIST names another, such as TALL_PLACED_NETLIST.
# With the model's registers in the job, the search found no relation between the registers of a netlist with scan
# flops, even with every SE pin tied low, and passed once they were plain flops. The job therefore reads each scan flop
# as a plain flop, and stops if an SE pin is not held low by scan_en or a tie cell.
# Words: folder, expected exit status, further options of the job.
define tall_block_equiv
	@test -f $(TALL_PROOF_NETLIST) || { echo "FAIL tall equivalence: no $(TALL_PROOF_NETLIST)"; exit 1; }
	rm -rf $(1)
	$(call synthesize_macro_model,$(LP_MACRO_MODEL),$(1)/model)
	$(call level_reference,$(TOP),$(call level_rtl,eco4) $(LP_MACRO_MODEL),$(1)/reference/reference.v)
	$(call level_equiv,$(TOP),$(1)/job,$(1)/reference/reference.v,$(TALL_PROOF_NETLIST),\
		$(1)/model/$(MACRO_MODEL_TOP).v,$(2),--plain-scan-flops $(3))
endef

# A swap of two gates' enables ended with no answer in the block job on the routed netlist, so the SINR buffer, which
# holds every SRAM gate, is also proved alone, synthesized from the level's RTL, against B3's buffer.
# Words: folder, expected exit status, further options of the job.
define tall_unit_equiv
	rm -rf $(1)
	$(call synthesize_macro_model,$(LP_MACRO_MODEL),$(1)/model)
	$(call level_reference,$(LP_UNIT),$(TALL_UNIT_GOLDEN) $(LP_MACRO_MODEL),$(1)/reference/reference.v)
	$(call synthesize_unit,$(LP_UNIT),$(TALL_UNIT_SOURCES),$(1)/unit/$(LP_UNIT).v)
	$(call level_equiv,$(LP_UNIT),$(1)/job,$(1)/reference/reference.v,$(1)/unit/$(LP_UNIT).v,\
		$(1)/model/$(MACRO_MODEL_TOP).v,$(2),$(3))
endef

# PLACED NETLIST
$(TALL_PLACED_NETLIST): $(wildcard $(TALL_PLACED_DEF))
	@test -f $(TALL_PLACED_DEF) || { echo "FAIL tall equivalence: no $(TALL_PLACED_DEF)"; exit 1; }
	mkdir -p $(@D)
	CHECK_LEFS='$(LAYOUT_LEFS)' CHECK_DEF=$(TALL_PLACED_DEF) CHECK_NETLIST=$@.part \
		$(CHECK_TIMER) -threads 1 -exit -no_init scripts/def_netlist.tcl > $(@D)/netlist.log 2>&1 \
		|| { tail -5 $(@D)/netlist.log; exit 1; }
	mv $@.part $@

# PROOFS
tall-equiv-b3: $(ECO4)/design.json $(filter $(TALL_PLACED_NETLIST),$(TALL_PROOF_NETLIST))
	@echo "tall equivalence: $(TALL_PROOF_NETLIST)"
	$(call tall_block_equiv,$(TALL_PROOFS)/block,0)
	$(call tall_unit_equiv,$(TALL_PROOFS)/unit,0)

# The buffer with the gates of bank 0's first two macros on each other's enable, and the block's netlist with one
# NAND2 before a result bit made a NOR2, must each be found different. A netlist whose first scan flop takes its SE
# pin from rst_n must be refused before the job is written.
TALL_SCAN_ENABLE_BAD = $(TALL_PROOFS)/scan-enable
tall-equiv-b3-fails: $(ECO4)/design.json $(filter $(TALL_PLACED_NETLIST),$(TALL_PROOF_NETLIST))
	@echo "tall equivalence: $(TALL_PROOF_NETLIST)"
	$(call tall_unit_equiv,$(TALL_PROOFS)/unit-swapped,1,--swap-enables $(TALL_UNIT_SWAPPED_GATES))
	grep -h 'Found difference for' $(TALL_PROOFS)/unit-swapped/job/equiv.log
	$(call tall_block_equiv,$(TALL_PROOFS)/block-changed,1,--swap-gate)
	grep -h 'Found difference for' $(TALL_PROOFS)/block-changed/job/equiv.log
	mkdir -p $(TALL_SCAN_ENABLE_BAD)
	awk '/^ *SDFHx/ { flop = 1 } flop && !done && sub(/\.SE\([^)]*\)/, ".SE(rst_n)") { done = 1 } { print }' \
		$(TALL_PROOF_NETLIST) > $(TALL_SCAN_ENABLE_BAD)/netlist.v
	test $$(diff $(TALL_PROOF_NETLIST) $(TALL_SCAN_ENABLE_BAD)/netlist.v | grep -c '^>') -eq 1
	! python3 tools/equiv_job.py --reference $(TALL_PROOFS)/block-changed/reference/reference.v \
		--netlist $(TALL_SCAN_ENABLE_BAD)/netlist.v --plain-scan-flops --work $(TALL_SCAN_ENABLE_BAD)/job \
		> $(TALL_SCAN_ENABLE_BAD)/job.log 2>&1
	cat $(TALL_SCAN_ENABLE_BAD)/job.log
	grep -q 'has an SE pin that is not held low by scan_en$$' $(TALL_SCAN_ENABLE_BAD)/job.log
