# OWN CHECKS OF THE LOW-POWER LEVEL
LP_CHECKS ?= $(LP)/checks

# GATE ENABLES
# Each macro's clock gate and the macro's ce_in must follow the same enable register. On the RTL they are one net,
# so the check reads a netlist: the routed one once it exists, the placed one before and the synthesized one before
# that, unless LP_GATE_NETLIST names another. The placed netlist is written from the placed DEF.
LP_GATE_DIR ?= $(LP_CHECKS)/gate_enables
LP_ROUTED_NETLIST = $(LP_RESULTS)/6_final.v
LP_PLACED_NETLIST = $(LP_GATE_DIR)/3_place.v
LP_GATE_NETLIST ?= $(firstword $(wildcard $(LP_ROUTED_NETLIST)) \
	$(if $(wildcard $(LP_PLACED_DEF)),$(LP_PLACED_NETLIST)) $(LP_NETLIST))
LP_GATE_MACROS = 10
lp_gate_source = $(strip $(if $(filter $(LP_ROUTED_NETLIST),$(1)),routed netlist, \
	$(if $(filter $(LP_PLACED_NETLIST),$(1)),placed netlist written from $(LP_PLACED_DEF), \
	$(if $(filter $(LP_NETLIST),$(1)),synthesized netlist,netlist))))

# Words: netlist.
define lp_gate_enables
	python3 scripts/check_gate_enables.py --netlist $(1) --macro fakeram_256x64 --count $(LP_GATE_MACROS) \
		$(foreach lef,$(LAYOUT_LEFS),--lef $(lef))
endef

.PHONY: lp-gate-enables lp-gate-enables-placed lp-gate-enables-fails

$(LP_PLACED_NETLIST): $(wildcard $(LP_PLACED_DEF))
	@test -f $(LP_PLACED_DEF) || { echo "FAIL gate enables: no $(LP_PLACED_DEF)"; exit 1; }
	mkdir -p $(@D)
	CHECK_LEFS='$(LAYOUT_LEFS)' CHECK_DEF=$(LP_PLACED_DEF) CHECK_NETLIST=$@.part \
		$(CHECK_TIMER) -threads 1 -exit -no_init scripts/def_netlist.tcl > $(@D)/netlist.log 2>&1 \
		|| { tail -5 $(@D)/netlist.log; exit 1; }
	mv $@.part $@

lp-gate-enables: $(filter $(LP_PLACED_NETLIST),$(LP_GATE_NETLIST))
	@test -f $(LP_GATE_NETLIST) || { echo "FAIL gate enables: no $(LP_GATE_NETLIST)"; exit 1; }
	@echo "gate enables: $(LP_GATE_NETLIST), the $(call lp_gate_source,$(LP_GATE_NETLIST))"
	$(call lp_gate_enables,$(LP_GATE_NETLIST))

# The landing checks have no routed netlist, and a stale one must not stand for a new placement.
lp-gate-enables-placed: $(LP_PLACED_NETLIST)
	@echo "gate enables: $(LP_PLACED_NETLIST), the $(call lp_gate_source,$(LP_PLACED_NETLIST))"
	$(call lp_gate_enables,$(LP_PLACED_NETLIST))

# A copy with the ENA connections of the first two gates of bank 0 exchanged, which keeps every net driven and every
# count, and a copy that has lost the closing parenthesis of its first ENA connection.
LP_GATE_BAD = $(LP_GATE_DIR)/damaged
LP_SWAPPED_GATES = u_sinr_buffer.g_bank[0].g_macro[0].u_sram.u_clock_gate.u_icg \
	u_sinr_buffer.g_bank[0].g_macro[1].u_sram.u_clock_gate.u_icg
LP_SWAPPED_MESSAGE = FAIL gate enables: the enables of $(word 1,$(LP_SWAPPED_GATES)) and \
	$(word 2,$(LP_SWAPPED_GATES)) are exchanged

lp-gate-enables-fails: $(filter $(LP_PLACED_NETLIST),$(LP_GATE_NETLIST))
	@test -f $(LP_GATE_NETLIST) || { echo "FAIL gate enables: no $(LP_GATE_NETLIST)"; exit 1; }
	@echo "gate enables: $(LP_GATE_NETLIST), the $(call lp_gate_source,$(LP_GATE_NETLIST))"
	mkdir -p $(LP_GATE_BAD)
	awk -v first='$(word 1,$(LP_SWAPPED_GATES)) ' -v second='$(word 2,$(LP_SWAPPED_GATES)) ' ' \
		index($$0, first) { gate = 1 } \
		index($$0, second) { gate = 2 } \
		gate && match($$0, /\.ENA\([^)]*\)/) { \
			if (FNR == NR) enable[gate] = substr($$0, RSTART, RLENGTH); \
			else $$0 = substr($$0, 1, RSTART - 1) enable[3 - gate] substr($$0, RSTART + RLENGTH) } \
		index($$0, ");") { gate = 0 } \
		FNR != NR { print }' $(LP_GATE_NETLIST) $(LP_GATE_NETLIST) > $(LP_GATE_BAD)/swapped.v
	test $$(diff $(LP_GATE_NETLIST) $(LP_GATE_BAD)/swapped.v | grep -c '^>') -eq 2
	$(call lp_gate_enables,$(LP_GATE_BAD)/swapped.v) > $(LP_GATE_BAD)/swapped.log; \
		status=$$?; grep '^FAIL' $(LP_GATE_BAD)/swapped.log; test $$status -ne 0
	grep -qF '$(LP_SWAPPED_MESSAGE)' $(LP_GATE_BAD)/swapped.log
	sed '0,/\.ENA([^)]*)/s/\(\.ENA([^)]*\))/\1/' $(LP_GATE_NETLIST) > $(LP_GATE_BAD)/unparsed.v
	diff $(LP_GATE_NETLIST) $(LP_GATE_BAD)/unparsed.v | sed -n 's/^\([0-9]*\)c[0-9]*$$/\1/p' \
		> $(LP_GATE_BAD)/unparsed.line
	test $$(wc -l < $(LP_GATE_BAD)/unparsed.line) -eq 1
	$(call lp_gate_enables,$(LP_GATE_BAD)/unparsed.v) > $(LP_GATE_BAD)/unparsed.log; \
		status=$$?; cat $(LP_GATE_BAD)/unparsed.log; \
		test $$status -ne 0 && grep -q "^FAIL gate enables: .*:$$(cat $(LP_GATE_BAD)/unparsed.line): unparsed" \
		$(LP_GATE_BAD)/unparsed.log
