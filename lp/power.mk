# POWER READING OF THE COMPACT LEVEL
# The compact level's sign-off run is only read: its power table split by cell class, unit and register, and the
# SRAM enables counted from its activity and from simulations of the RTL beside the unchanged testbench.

SHELL := /bin/bash
BUILD ?= build
include tools/bench.mk

POWER_RUN ?= $(BUILD)/signoff/elmvale_csi_compact
POWER_SOURCES ?= $(BUILD)/compact/src
POWER_DIR ?= $(BUILD)/power-reading
POWER_LIMITS ?= signoff/elmvale_csi_lp.limits.toml
POWER_LIBERTY ?= $(foreach vt,LVT SLVT RVT,\
	$(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_$(vt)_TT_nldm_2*))
POWER_CELL_MODELS ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell
POWER_RTL = $(addprefix $(POWER_SOURCES)/,\
	$(shell python3 -c "import json; print(' '.join(json.load(open('$(POWER_SOURCES)/design.json'))['files']))"))
POWER_BENCH = $(POWER_SOURCES)/tb/elmvale_csi_tb.sv
power_split = python3 scripts/power_split.py $(1) --limits $(POWER_LIMITS) --liberty $(POWER_LIBERTY)

.PHONY: lp-power lp-power-sources lp-power-workload lp-power-traffic lp-power-split lp-power-split-fails \
	lp-enable-count lp-enable-count-fails

lp-power: lp-power-split lp-power-split-fails lp-enable-count lp-enable-count-fails

lp-power-sources:
	@test -f $(POWER_SOURCES)/design.json && test -f $(POWER_BENCH) && test -f $(POWER_RUN)/report.json \
		|| { echo "FAIL power reading: no compact sources in $(POWER_SOURCES) or no run in $(POWER_RUN)"; exit 1; }
	test -n "$(POWER_LIBERTY)" && test -n "$(wildcard $(POWER_CELL_MODELS)/asap7sc7p5t_*.v)"

# CELL MODELS
# The RTL's clock gates are library cells, whose kit models are RVT only and are renamed to LVT.
$(POWER_DIR)/cells/L.v:
	mkdir -p $(@D)
	sed -E 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' $(POWER_CELL_MODELS)/asap7sc7p5t_*.v $(POWER_CELL_MODELS)/empty.v > $@

# Words: folder, testbench
define bench_files
	mkdir -p $(1)
	printf '%s\n' $(POWER_DIR)/cells/L.v $(POWER_SOURCES)/tb/models/fakeram_256x64.sv $(POWER_RTL) $(2) \
		lp/enable_count.sv > $(1)/files.f
endef

# WORKLOAD
# One run gives the enable trace and the VCD from which each register's changes are counted.
lp-power-workload: lp-power-sources $(POWER_DIR)/cells/L.v
	$(call bench_files,$(POWER_DIR)/workload,$(POWER_BENCH))
	$(call run_bench,elmvale_csi_tb,$(POWER_DIR)/workload/files.f,+test=workload \
		+enable_trace=$(POWER_DIR)/workload/trace.txt,$(POWER_DIR)/workload/sim.log,$(POWER_DIR)/workload/dump.vcd)
	python3 scripts/register_changes.py --vcd $(POWER_DIR)/workload/dump.vcd --scope elmvale_csi_tb.dut \
		--clock elmvale_csi_tb.clk --out $(POWER_DIR)/workload/changes.txt
	rm $(POWER_DIR)/workload/dump.vcd

# BACK-TO-BACK FULL-SIZE REPORTS
# The level's own generator and model write the case into a copy of the case folder, beside an unchanged copy of
# the testbench, which reads the cases beside its own folder. The case takes the workload test's name.
lp-power-traffic: lp-power-sources $(POWER_DIR)/cells/L.v
	rm -rf $(POWER_DIR)/traffic
	mkdir -p $(POWER_DIR)/traffic/tb
	cp $(POWER_BENCH) $(POWER_DIR)/traffic/tb/
	cmp $(POWER_BENCH) $(POWER_DIR)/traffic/tb/elmvale_csi_tb.sv
	python3 scripts/traffic_case.py --sources $(POWER_SOURCES) --out $(POWER_DIR)/traffic/tests/cases
	$(call bench_files,$(POWER_DIR)/traffic,$(abspath $(POWER_DIR))/traffic/tb/elmvale_csi_tb.sv)
	$(call run_bench,elmvale_csi_tb,$(POWER_DIR)/traffic/files.f,+test=workload \
		+enable_trace=$(POWER_DIR)/traffic/trace.txt,$(POWER_DIR)/traffic/sim.log)
	grep -E '^(full report|FIGURE|[0-9]+ words)' $(POWER_DIR)/traffic/sim.log

# SPLIT AND COUNTS
lp-power-split: lp-power-workload
	set -o pipefail; $(call power_split,$(POWER_RUN)) --changes $(POWER_DIR)/workload/changes.txt \
		| tee $(POWER_DIR)/split.txt

ENABLE_RUNS = --run "workload test" $(POWER_DIR)/workload/trace.txt $(POWER_DIR)/workload/sim.log \
	--run "back-to-back full-size reports" $(POWER_DIR)/traffic/trace.txt $(POWER_DIR)/traffic/sim.log

lp-enable-count: lp-power-workload lp-power-traffic
	set -o pipefail; python3 scripts/enable_count.py --activity $(POWER_RUN)/activity/activity.tcl \
		--report $(POWER_RUN)/report.json $(ENABLE_RUNS) | tee $(POWER_DIR)/enables.txt

# FAILING DEMONSTRATIONS
# Copies of the run folder hold links to its files and a damaged power table: one row cut short by a field, and
# one row whose internal power is a hundred times its own, which the report's totals no longer match.
POWER_BAD = $(POWER_DIR)/bad

# Words: name, damage as an awk program on the power table
define damaged_run
	rm -rf $(POWER_BAD)/$(1)
	mkdir -p $(POWER_BAD)/$(1)/power
	ln -s $(abspath $(POWER_RUN))/report.json $(abspath $(POWER_RUN))/activity $(abspath $(POWER_RUN))/layout \
		$(POWER_BAD)/$(1)/
	ln -s $(abspath $(POWER_RUN))/power/clocks.log $(abspath $(POWER_RUN))/power/macro0.lib $(POWER_BAD)/$(1)/power/
	awk -F '\t' -v OFS='\t' -v CONVFMT=%.17g -v OFMT=%.17g '$(2)' $(POWER_RUN)/power/instances.tsv \
		> $(POWER_BAD)/$(1)/power/instances.tsv
endef

lp-power-split-fails: lp-power-sources
	$(call damaged_run,row,NR == 2000 { NF = 5 } { print })
	! $(call power_split,$(POWER_BAD)/row) > $(POWER_BAD)/row.log
	cat $(POWER_BAD)/row.log
	grep -q '^FAIL power split: unparsed row in .* line 2000: 5 fields' $(POWER_BAD)/row.log
	$(call damaged_run,sum,$$2 ~ /^SDFH/ && $$3 > 1e-6 && !done { $$3 *= 100; $$6 = $$3 + $$4 + $$5; done = 1 } { print })
	! $(call power_split,$(POWER_BAD)/sum) > $(POWER_BAD)/sum.log
	cat $(POWER_BAD)/sum.log
	grep -q '^FAIL power split: internal of every instance sums to' $(POWER_BAD)/sum.log

# The back-to-back run offered as the workload must not match the sign-off activity.
lp-enable-count-fails: lp-power-workload lp-power-traffic
	! python3 scripts/enable_count.py --activity $(POWER_RUN)/activity/activity.tcl --report $(POWER_RUN)/report.json \
		--run "back-to-back full-size reports" $(POWER_DIR)/traffic/trace.txt $(POWER_DIR)/traffic/sim.log \
		> $(POWER_DIR)/enables-bad.log
	grep '^FAIL' $(POWER_DIR)/enables-bad.log
	grep -q '^FAIL enable count: the two counts differ' $(POWER_DIR)/enables-bad.log
