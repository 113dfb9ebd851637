# SIMULATION
SIM_THREADS ?= 4
SIM_TIMEOUT ?= 900

# Words: top module, file lists, log. The simulator runs in four states from an unknown start, with the
# cell models' timing off. On failure the end of the log is shown, else its PASS and chain lines.
define simulate
	timeout $(SIM_TIMEOUT) $(SIM) sim $(foreach list,$(2),-f $(list)) --top $(1) -nospecify --threads $(SIM_THREADS) \
		> $(3) 2>&1 || { tail -20 $(3); exit 1; }
	grep -E '^(PASS|chain) ' $(3)
endef
