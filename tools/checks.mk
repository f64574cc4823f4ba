SIM_EXE := poppy

# FOUR-STATE SIMULATION
# $(1) file list, $(2) top module, $(3) log. Kit models are read as libraries,
# without their timing checks.
define fourstate_command
	timeout $(CHECK_TIMEOUT) $(SIM_EXE) sim -f $(1) $(foreach model,$(FOURSTATE_MODELS),-v $(model)) \
	  --top $(2) --seed 1 --threads $(FLOW_THREADS) -nospecify > $(3) 2>&1
endef

# BENCH UNDER A WRAPPER
# $(1) file list, $(2) top module, $(3) plusargs, $(4) log. Kit models are
# read as libraries.
define wrapped_bench_command
	timeout $(CHECK_TIMEOUT) $(SIM_EXE) sim -f $(1) $(foreach model,$(SNAPSHOT_MODELS),-v $(model)) \
	  --top $(2) --seed 1 --timescale 1ns/1ps --threads $(FLOW_THREADS) $(3) > $(4) 2>&1
endef
