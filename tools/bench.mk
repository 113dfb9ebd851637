# TESTBENCH ON THE SIMULATOR
SIM ?= /usr/local/bin/poppy
BENCH_THREADS ?= 4
BENCH_TIMEOUT ?= 1800

# Words: top, file list, plusargs, log, VCD file (none if empty). The run passes on the testbench's own
# BENCH PASS line, and the end of the log is shown when it fails.
define run_bench
	timeout $(BENCH_TIMEOUT) $(SIM) sim -f $(2) --top $(1) -nospecify --threads $(BENCH_THREADS) \
		$(if $(5),-vcd $(5) +vcd_arrays) $(3) > $(4) 2>&1 || { tail -20 $(4); exit 1; }
	grep -q '^BENCH PASS' $(4) || { tail -20 $(4); exit 1; }
endef
