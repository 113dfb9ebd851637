# CHANGED MASKS
# The GDS layers that differ between two levels, from a layer-by-layer XOR of their flattened top cells,
# each classed as a base layer or a metal or via layer by the kit's layer map. Any base layer fails.
# B2 is compared with B1 unless MASKS_FROM and MASKS_TO are given.
MASKS_FROM ?= $(BUILD)/eco2/final.gds
MASKS_TO ?= $(BUILD)/eco3/final.gds
MASKS_OUT ?= $(BUILD)/eco3/changed_masks.txt
MASKS_LAYER_MAP ?= $(PDK_ROOT)/asap7/cdslib/asap7_TechLib_10/asap7_TechLib.layermap
MASKS_THREADS ?= 4
MASKS_PYTHON ?= $(or $(PYTHON_EXE),python3)

.PHONY: changed-masks changed-masks-fails

# Words: GDS before, GDS after, report.
define changed_masks
{ mkdir -p $(dir $(3)); $(MASKS_PYTHON) scripts/changed_masks.py --from $(1) --to $(2) --layer-map $(MASKS_LAYER_MAP) \
	--threads $(MASKS_THREADS) > $(3); status=$$?; cat $(3); test $$status -eq 0; }
endef

changed-masks:
	$(call changed_masks,$(MASKS_FROM),$(MASKS_TO),$(MASKS_OUT))

# A copy of B1 with one NAND2 moved five sites (1.08 um) east must fail on base layers.
MASKS_BAD ?= $(BUILD)/eco3/masks_damaged
MASKS_MOVED_FROM ?= $(BUILD)/eco2/final.gds
MASKS_MOVED_CELL = NAND2x1_ASAP7_75t_L

changed-masks-fails:
	mkdir -p $(MASKS_BAD)
	$(MASKS_PYTHON) scripts/move_instance.py $(MASKS_MOVED_FROM) --cell $(MASKS_MOVED_CELL) --dx-um 1.08 \
		--out $(MASKS_BAD)/moved.gds
	! $(call changed_masks,$(MASKS_MOVED_FROM),$(MASKS_BAD)/moved.gds,$(MASKS_BAD)/moved.txt)
	grep -q '^FAIL changed masks: [0-9]* base layers differ' $(MASKS_BAD)/moved.txt
	grep -Eq '^Active drawing +11/0 +base ' $(MASKS_BAD)/moved.txt
