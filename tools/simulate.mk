# Simulator command lines of the project's own checks

SIMULATION_TIMEOUT := 1800
SIMULATION_THREADS := 4
SIMULATOR := poppy sim --threads $(SIMULATION_THREADS) --build-threads $(SIMULATION_THREADS) --timescale 1ns/1ps

# $(call simulate_rtl,FILE_LIST,TOP,SEED,LOG)
# The kit's functional models stand in for the clock gate cell and the SRAMs.
simulate_rtl = timeout $(SIMULATION_TIMEOUT) $(SIMULATOR) -f $(1) --top $(2) --seed $(3) -DFUNCTIONAL > $(4) 2>&1

# $(call simulate_rtl_with,FILE_LIST,TOP,SEED,LOG,DEFINES_AND_PLUSARGS)
simulate_rtl_with = timeout $(SIMULATION_TIMEOUT) $(SIMULATOR) -f $(1) --top $(2) --seed $(3) -DFUNCTIONAL $(5) > $(4) 2>&1

# $(call simulate_gates,FILE_LIST,TOP,SEED,LOG,PLUSARGS)
# Flops get one unit of clock-to-output, so that data can never race a clock
# through the zero-delay buffers of a tree.
simulate_gates = timeout $(SIMULATION_TIMEOUT) $(SIMULATOR) -f $(1) --top $(2) --seed $(3) -nospecify \
	-DFUNCTIONAL '-DUNIT_DELAY=\#1' $(5) > $(4) 2>&1

# $(call simulation_errors,LOG)
# Scopes of the failed assertions in a log, most frequent first, with counts
simulation_errors = sed -n 's/^ *Time: [0-9]* *Scope: //p' $(1) | sort | uniq -c | sort -rn | head -5
