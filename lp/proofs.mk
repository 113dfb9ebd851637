# PROOFS OF THE LOW-POWER LEVEL
LP_PROOFS = $(shell realpath -m $(BUILD))/lp-proofs
LP_MACRO_MODEL = tb/models/fakeram_256x64.sv
LP_UNIT = sinr_buffer
LP_UNIT_LP = $(addprefix $(LP)/src/rtl/,macro_clock_gate.sv sram_256x64.sv sinr_buffer.sv)
LP_UNIT_SWAPPED_GATES = $(foreach macro,0 1,'g_bank[0].g_macro[$(macro)].u_sram.u_clock_gate.u_icg')

.PHONY: lp-equiv-b2 lp-equiv-b2-fails lp-mutants

# EQUIVALENCE WITH B2
# The golden is B2's RTL as the compact level holds it, with scan_en held low and scan_out left out. Each macro is its
# simulation model on both sides, so that the gate before its clock pin is proved as an enable (tools/lp_equiv.mk).
# The block job takes the level's synthesized netlist. A swap of two gates' enables shows only after a write, a read
# and the whole datapath, which is too deep for the block job's search, so the SINR buffer, which holds the whole
# change, is also proved alone, synthesized from the level's RTL.
# Words: folder, expected exit status, further options of the job.
define lp_block_equiv
	rm -rf $(1)
	$(call synthesize_macro_model,$(LP_MACRO_MODEL),$(1)/model)
	$(call level_reference,$(TOP),$(call level_rtl,compact) $(LP_MACRO_MODEL),$(1)/reference/reference.v)
	$(call level_equiv,$(TOP),$(1)/job,$(1)/reference/reference.v,$(LP_NETLIST),$(1)/model/$(MACRO_MODEL_TOP).v,$(2),$(3))
endef

# B2's buffer gets an unused scan_en input, so that the two units have the same ports.
define lp_unit_equiv
	rm -rf $(1)
	$(call synthesize_macro_model,$(LP_MACRO_MODEL),$(1)/model)
	mkdir -p $(1)/golden
	sed 's/^  input  logic        rst,$$/&\n  input  logic        scan_en,/' $(BUILD)/compact/src/rtl/sinr_buffer.sv \
		> $(1)/golden/sinr_buffer.sv
	grep -q '^  input  logic        scan_en,$$' $(1)/golden/sinr_buffer.sv
	$(call level_reference,$(LP_UNIT),$(BUILD)/compact/src/rtl/sram_256x64.sv $(1)/golden/sinr_buffer.sv \
		$(LP_MACRO_MODEL),$(1)/reference/reference.v)
	$(call synthesize_unit,$(LP_UNIT),$(LP_UNIT_LP),$(1)/unit/$(LP_UNIT).v)
	$(call level_equiv,$(LP_UNIT),$(1)/job,$(1)/reference/reference.v,$(1)/unit/$(LP_UNIT).v,\
		$(1)/model/$(MACRO_MODEL_TOP).v,$(2),$(3))
endef

lp-equiv-b2: compact-sources lp-synth
	$(call lp_block_equiv,$(LP_PROOFS)/block,0)
	$(call lp_unit_equiv,$(LP_PROOFS)/unit,0)

# The buffer with the gates of bank 0's first two macros on each other's enable, and the block's netlist with one
# NAND2 before a result bit made a NOR2, must each be found different.
lp-equiv-b2-fails: compact-sources lp-synth
	$(call lp_unit_equiv,$(LP_PROOFS)/unit-swapped,1,--swap-enables $(LP_UNIT_SWAPPED_GATES))
	grep -h 'Found difference for' $(LP_PROOFS)/unit-swapped/job/equiv.log
	$(call lp_block_equiv,$(LP_PROOFS)/block-changed,1,--swap-gate)
	grep -h 'Found difference for' $(LP_PROOFS)/block-changed/job/equiv.log

# MUTANTS
# The bench, mutants and coverage on the level's patched RTL.
lp-mutants: SIGNOFF_ARGS = --only lock,design,bench,mutants,coverage -j 4
lp-mutants: lp-sources
	$(call signoff_run,lp-mutants,signoff/elmvale_csi_lp.toml)
