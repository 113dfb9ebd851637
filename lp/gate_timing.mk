# GATE ENABLE TIMING
# The clock-gating checks at the enables of the SRAM clock gates, one line a gate: setup at SS and hold at FF with
# the register that starts each path. The sign-off report gives only whole-design slack, so the gates are listed
# here. A level is timed from its routed DEF (GATE_TIMING_DEF) and the SPEF of each corner in its sign-off run's
# parasitics folder, one corner a timer session.
GATE_TIMING_RUN ?=
GATE_TIMING_DEF ?=
GATE_TIMING_PARASITICS ?= $(BUILD)/signoff/$(GATE_TIMING_RUN)/parasitics
GATE_TIMING_SDC ?= constraints/func.sdc
GATE_TIMING_DIR ?= $(BUILD)/gate-enable-timing/$(GATE_TIMING_RUN)
GATE_TIMING_LABEL ?= level
GATE_ENABLE_PINS ?= *u_clock_gate.u_icg/ENA
GATE_ENABLES ?= $(LP_GATE_MACROS)
GATE_SETUP_CORNER = SS
GATE_HOLD_CORNER = FF
GATE_TIMING_CORNERS = $(GATE_SETUP_CORNER) $(GATE_HOLD_CORNER)
GATE_TIMING_THREADS ?= 4
GATE_TIMING_MAKE = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))

gate_timing_reports = $(foreach corner,$(GATE_TIMING_CORNERS),$(GATE_TIMING_DIR)/$(corner).txt)
gate_timing_inputs = $(GATE_TIMING_DEF) $(GATE_TIMING_SDC) $(LAYOUT_LEFS) \
	$(foreach corner,$(GATE_TIMING_CORNERS),$(GATE_TIMING_PARASITICS)/$(corner).spef $(call hold_libs,$(corner)))

.PHONY: gate-enable-timing gate-enable-timing-inputs lp-gate-enable-timing lp-gate-enable-timing-fails

gate-enable-timing-inputs:
	@test -n "$(GATE_TIMING_DEF)" && test -n "$(GATE_TIMING_RUN)" \
		|| { echo "FAIL gate enable timing: GATE_TIMING_DEF and GATE_TIMING_RUN must be given"; exit 1; }
	@for file in $(gate_timing_inputs); do \
		test -f $$file || { echo "FAIL gate enable timing: no $$file"; exit 1; }; \
	done

$(gate_timing_reports): gate-enable-timing-inputs
	mkdir -p $(@D)
	rm -f $@
	GATE_LEFS='$(LAYOUT_LEFS)' GATE_LIBS='$(call hold_libs,$(basename $(@F)))' GATE_DEF=$(GATE_TIMING_DEF) \
		GATE_SPEF=$(GATE_TIMING_PARASITICS)/$(basename $(@F)).spef GATE_SDC=$(GATE_TIMING_SDC) \
		GATE_PINS='$(GATE_ENABLE_PINS)' GATE_REPORT=$@ \
		$(CHECK_TIMER) -threads $(GATE_TIMING_THREADS) -exit -no_init scripts/gate_enable_timing.tcl \
		> $(basename $@).log 2>&1 \
		|| { tail -5 $(basename $@).log; echo "FAIL gate enable timing: the timer stopped on $@"; exit 1; }

gate-enable-timing: $(gate_timing_reports)
	set -o pipefail; python3 scripts/gate_enable_timing.py --reports $(GATE_TIMING_DIR) \
		--setup-corner $(GATE_SETUP_CORNER) --hold-corner $(GATE_HOLD_CORNER) --enables $(GATE_ENABLES) \
		--label $(GATE_TIMING_LABEL) | tee $(GATE_TIMING_DIR)/summary.txt

# LOW-POWER LEVEL
LP_GATE_TIMING_DIR = $(BUILD)/gate-enable-timing/$(LP_SIGNOFF_RUN)
LP_GATE_TIMING_MAKE = $(GATE_TIMING_MAKE) gate-enable-timing GATE_TIMING_DEF=$(LP_DEF) GATE_TIMING_RUN=$(LP_SIGNOFF_RUN) \
	GATE_TIMING_LABEL=lp

lp-gate-enable-timing:
	$(LP_GATE_TIMING_MAKE) GATE_TIMING_DIR=$(LP_GATE_TIMING_DIR)

# FAILING DEMONSTRATION
# On the low-power level: constraints whose clock is shorter by the least setup slack and 1 ps more, a DEF in which
# the last gate has been renamed out of the pin pattern, an SS SPEF without the net of the first enable, and a report
# with one setup figure that is not a number. The SPEF still names the renamed gate, so the clock net into it is left
# without parasitics as well.
GATE_BAD_DIR ?= $(BUILD)/gate-enable-timing/damaged
GATE_LOST = u_sinr_buffer.g_bank\\[1\\].g_macro\\[4\\].u_sram.u_clock_gate.u_icg

lp-gate-enable-timing-fails: lp-gate-enable-timing
	mkdir -p $(GATE_BAD_DIR)
	sed -nE 's/^PASS gate enable timing: .* least setup \+?(-?[0-9.]+) ps at .*/\1/p' \
		$(LP_GATE_TIMING_DIR)/summary.txt > $(GATE_BAD_DIR)/least_setup.txt
	test -s $(GATE_BAD_DIR)/least_setup.txt
	sed -nE 's/^constraints .* period ([0-9.]+)$$/\1/p' $(LP_GATE_TIMING_DIR)/$(GATE_SETUP_CORNER).txt \
		> $(GATE_BAD_DIR)/period.txt
	test -s $(GATE_BAD_DIR)/period.txt
	period=$$(awk -v least=$$(cat $(GATE_BAD_DIR)/least_setup.txt) '{ printf "%.1f", $$1 - least - 1 }' \
		$(GATE_BAD_DIR)/period.txt); \
		sed -E "s/^(create_clock .*-period )[0-9.]+/\1$$period/" $(GATE_TIMING_SDC) > $(GATE_BAD_DIR)/tight.sdc
	test $$(diff $(GATE_TIMING_SDC) $(GATE_BAD_DIR)/tight.sdc | grep -c '^>') -eq 1
	$(LP_GATE_TIMING_MAKE) GATE_TIMING_DIR=$(GATE_BAD_DIR)/tight GATE_TIMING_SDC=$(GATE_BAD_DIR)/tight.sdc \
		> $(GATE_BAD_DIR)/tight.log 2>&1; \
		status=$$?; grep '^FAIL' $(GATE_BAD_DIR)/tight.log; \
		test $$status -ne 0 && ! grep '^FAIL' $(GATE_BAD_DIR)/tight.log | grep -qv 'negative setup slack' \
		&& grep -Eq '^FAIL gate enable timing: $(GATE_SETUP_CORNER): negative setup slack at [0-9]+ of $(GATE_ENABLES) enables, least -[01]\.[0-9] ps' \
		$(GATE_BAD_DIR)/tight.log
	awk -v gate='$(GATE_LOST) ' '{ at = index($$0, gate) } at { $$0 = substr($$0, 1, at - 1) "u_renamed_gate " \
		substr($$0, at + length(gate)); renamed++ } { print } END { exit !renamed }' $(LP_DEF) > $(GATE_BAD_DIR)/lost.def
	$(LP_GATE_TIMING_MAKE) GATE_TIMING_DIR=$(GATE_BAD_DIR)/lost GATE_TIMING_DEF=$(GATE_BAD_DIR)/lost.def \
		> $(GATE_BAD_DIR)/lost.log 2>&1; \
		status=$$?; grep '^FAIL' $(GATE_BAD_DIR)/lost.log; \
		test $$status -ne 0 && grep -q "^FAIL gate enable timing: $(GATE_SETUP_CORNER): $$(($(GATE_ENABLES) - 1)) gate enables found" \
		$(GATE_BAD_DIR)/lost.log
	awk '$$1 == "enable" { print $$6; exit }' $(LP_GATE_TIMING_DIR)/$(GATE_SETUP_CORNER).txt > $(GATE_BAD_DIR)/net.txt
	test -s $(GATE_BAD_DIR)/net.txt
	mkdir -p $(GATE_BAD_DIR)/bare_net
	awk -v net="$$(cat $(GATE_BAD_DIR)/net.txt)" ' \
		/^\*NAME_MAP/ { map = 1 } \
		map && $$2 == net { key = $$1 } \
		/^\*D_NET / { map = 0; skip = ($$2 == key) } \
		skip && /^\*END/ { skip = 0; dropped = 1; next } \
		!skip { print } \
		END { exit !dropped }' $(BUILD)/signoff/$(LP_SIGNOFF_RUN)/parasitics/$(GATE_SETUP_CORNER).spef \
		> $(GATE_BAD_DIR)/bare_net/$(GATE_SETUP_CORNER).spef
	ln -sf $(abspath $(BUILD)/signoff/$(LP_SIGNOFF_RUN)/parasitics/$(GATE_HOLD_CORNER).spef) \
		$(GATE_BAD_DIR)/bare_net/$(GATE_HOLD_CORNER).spef
	$(LP_GATE_TIMING_MAKE) GATE_TIMING_DIR=$(GATE_BAD_DIR)/bare GATE_TIMING_PARASITICS=$(GATE_BAD_DIR)/bare_net \
		> $(GATE_BAD_DIR)/bare.log 2>&1; \
		status=$$?; grep '^FAIL' $(GATE_BAD_DIR)/bare.log; \
		test $$status -ne 0 && grep -q '^FAIL gate enable timing: $(GATE_SETUP_CORNER): 1 of the [0-9]* drivers .* have no parasitics' \
		$(GATE_BAD_DIR)/bare.log
	mkdir -p $(GATE_BAD_DIR)/unparsed
	cp $(foreach corner,$(GATE_TIMING_CORNERS),$(LP_GATE_TIMING_DIR)/$(corner).txt) $(GATE_BAD_DIR)/unparsed/
	sed -i '0,/^enable .* max [0-9]/s/ max \([0-9]\)/ max x\1/' $(GATE_BAD_DIR)/unparsed/$(GATE_SETUP_CORNER).txt
	test $$(diff $(LP_GATE_TIMING_DIR)/$(GATE_SETUP_CORNER).txt $(GATE_BAD_DIR)/unparsed/$(GATE_SETUP_CORNER).txt \
		| grep -c '^>') -eq 1
	python3 scripts/gate_enable_timing.py --reports $(GATE_BAD_DIR)/unparsed --enables $(GATE_ENABLES) \
		> $(GATE_BAD_DIR)/unparsed.log; \
		status=$$?; grep '^FAIL' $(GATE_BAD_DIR)/unparsed.log; \
		test $$status -ne 0 && grep -q '^FAIL gate enable timing: .*$(GATE_SETUP_CORNER).txt:[0-9]*: unparsed line' \
		$(GATE_BAD_DIR)/unparsed.log
