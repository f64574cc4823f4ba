# PROJECT CHECKS
# Checks beyond sign-off. Each one fails on a missing input, a run that does
# not finish and a report it cannot read.
include $(ROOT_DIR)/tools/checks.mk

PYTHON ?= python3
CHECK_DIR := $(FLOW_BUILD)/checks
CHECK_TIMEOUT := 1200
STDCELL_LIB := $(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib

.PHONY: checks clock-gate-check clock-gate-check-synth scan-check fourstate-check clock-check snapshot-check

checks: clock-gate-check scan-check fourstate-check clock-check

# CLOCK GATE TEST ENABLE
# Every clock gate must take SCE from scan_en, directly or through the
# buffers and inverter pairs of its tree, and must have a GATE net that is not
# constant. CLOCK_GATE_STAGE picks the database, the scan check's by default.
# CLOCK_GATE_NETLIST takes a netlist file in its place, such as the
# synthesized netlist.
CLOCK_GATE_STAGE ?= $(SCAN_STAGE)
CLOCK_GATE_DB ?= $(RESULTS)/$(CLOCK_GATE_STAGE).odb
CLOCK_GATE_NETLIST ?=
CLOCK_GATE_DIR ?= $(CHECK_DIR)/clock_gates_$(if $(CLOCK_GATE_NETLIST),netlist,$(CLOCK_GATE_STAGE))
clock_gate_netlist = $(or $(CLOCK_GATE_NETLIST),$(CLOCK_GATE_DIR)/netlist.v)

clock-gate-check:
	rm -rf $(CLOCK_GATE_DIR) && mkdir -p $(CLOCK_GATE_DIR)
ifeq ($(CLOCK_GATE_NETLIST),)
	@test -f $(CLOCK_GATE_DB) || { echo "FAIL: no database $(CLOCK_GATE_DB)"; exit 1; }
	DB_FILE=$(CLOCK_GATE_DB) NETLIST_FILE=$(CLOCK_GATE_DIR)/netlist.v timeout $(CHECK_TIMEOUT) \
	  $(call layout_command,$(ROOT_DIR)/scripts/write_check_netlist.tcl) > $(CLOCK_GATE_DIR)/write_netlist.log 2>&1 \
	  || { tail -20 $(CLOCK_GATE_DIR)/write_netlist.log; echo "FAIL: no netlist from $(CLOCK_GATE_DB)"; exit 1; }
else
	@test -f $(CLOCK_GATE_NETLIST) || { echo "FAIL: no netlist $(CLOCK_GATE_NETLIST)"; exit 1; }
endif
	$(PYTHON) $(ROOT_DIR)/scripts/clock_gates.py --netlist $(clock_gate_netlist) --liberty $(STDCELL_LIB) \
	  --report $(CLOCK_GATE_DIR)/gates.tsv > $(CLOCK_GATE_DIR)/check.log 2>&1; status=$$?; \
	  cat $(CLOCK_GATE_DIR)/check.log; [ $$status -eq 0 ]

clock-gate-check-synth:
	$(MAKE) --no-print-directory clock-gate-check CLOCK_GATE_NETLIST=$(NETLIST) CLOCK_GATE_DIR=$(CHECK_DIR)/clock_gates_synth

# SCAN SHIFT
# SCAN_STAGE picks the database (3_place or 6_final). SCAN_NETLIST takes a
# netlist file in its place, with the scan outputs kept.
SCAN_STAGE ?= 3_place
SCAN_DB ?= $(RESULTS)/$(SCAN_STAGE).odb
SCAN_NETLIST ?=
SCAN_DIR ?= $(CHECK_DIR)/scan_$(SCAN_STAGE)
scan_netlist = $(or $(SCAN_NETLIST),$(SCAN_DIR)/netlist.v)

scan-check:
	rm -rf $(SCAN_DIR) && mkdir -p $(SCAN_DIR)
ifeq ($(SCAN_NETLIST),)
	@test -f $(SCAN_DB) || { echo "FAIL: no database $(SCAN_DB)"; exit 1; }
	DB_FILE=$(SCAN_DB) NETLIST_FILE=$(SCAN_DIR)/netlist.v timeout $(CHECK_TIMEOUT) \
	  $(call layout_command,$(ROOT_DIR)/scripts/write_check_netlist.tcl) > $(SCAN_DIR)/write_netlist.log 2>&1 \
	  || { tail -20 $(SCAN_DIR)/write_netlist.log; echo "FAIL: no netlist from $(SCAN_DB)"; exit 1; }
else
	@test -f $(SCAN_NETLIST) || { echo "FAIL: no netlist $(SCAN_NETLIST)"; exit 1; }
endif
	TMPDIR=/tmp yosys -q -l $(SCAN_DIR)/cells.log \
	  -p 'read_liberty -ignore_miss_func $(STDCELL_LIB); write_verilog -noattr $(SCAN_DIR)/cells.v' > /dev/null \
	  || { tail -20 $(SCAN_DIR)/cells.log; echo "FAIL: no cell models"; exit 1; }
	$(PYTHON) $(ROOT_DIR)/scripts/scan_chains.py trace --netlist $(scan_netlist) --liberty $(STDCELL_LIB) \
	  --lengths $(SCAN_DIR)/lengths.hex --inversions $(SCAN_DIR)/inversions.hex --summary $(SCAN_DIR)/chains.json \
	  > $(SCAN_DIR)/trace.log 2>&1; status=$$?; cat $(SCAN_DIR)/trace.log; [ $$status -eq 0 ]
	timeout $(CHECK_TIMEOUT) verilator --binary --timing -j $(FLOW_THREADS) -O1 --x-initial unique --x-assign unique \
	  -Wno-fatal -Wno-lint -Wno-style --top-module scan_shift_tb --Mdir $(SCAN_DIR)/obj -o scan_shift \
	  $(SCAN_DIR)/cells.v $(ROOT_DIR)/scripts/scan_cells.v $(scan_netlist) $(ROOT_DIR)/tests/scan_shift_tb.sv \
	  > $(SCAN_DIR)/build.log 2>&1 || { tail -20 $(SCAN_DIR)/build.log; echo "FAIL: simulation build"; exit 1; }
	timeout $(CHECK_TIMEOUT) $(SCAN_DIR)/obj/scan_shift +verilator+rand+reset+2 \
	  +lengths=$(SCAN_DIR)/lengths.hex +inversions=$(SCAN_DIR)/inversions.hex > $(SCAN_DIR)/shift.log 2>&1; \
	  status=$$?; $(PYTHON) $(ROOT_DIR)/scripts/scan_chains.py report --summary $(SCAN_DIR)/chains.json \
	  --simulation-log $(SCAN_DIR)/shift.log --simulation-status $$status

# FOUR-STATE SIMULATION
# The RTL with the kit's cell and SRAM models. FOURSTATE_OVERRIDES lists files
# that take the place of the design files of the same name.
FOURSTATE_DIR ?= $(CHECK_DIR)/fourstate
FOURSTATE_OVERRIDES ?=
FOURSTATE_MODELS := $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_udp.v $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
                    $(foreach name,$(SRAM_NAMES),$(KIT_REF)/sg13g2_sram/verilog/$(name).v) \
                    $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
fourstate_files = $(foreach file,$(DESIGN_FILES),$(or $(filter %/$(notdir $(file)),$(FOURSTATE_OVERRIDES)),$(file)))

fourstate-check:
	rm -rf $(FOURSTATE_DIR) && mkdir -p $(FOURSTATE_DIR)
	@[ -n "$(strip $(DESIGN_FILES))" ] || { echo "FAIL: no design files"; exit 1; }
	@for file in $(fourstate_files) $(ROOT_DIR)/tests/fourstate_tb.sv $(FOURSTATE_MODELS); do \
	  test -f $$file || { echo "FAIL: no file $$file"; exit 1; }; done
	@printf '%s\n' $(fourstate_files) $(ROOT_DIR)/tests/fourstate_tb.sv > $(FOURSTATE_DIR)/files.f
	$(call fourstate_command,$(FOURSTATE_DIR)/files.f,fourstate_tb,$(FOURSTATE_DIR)/sim.log); status=$$?; \
	  grep -E 'FOURSTATE|ERROR|error' $(FOURSTATE_DIR)/sim.log | head -30; \
	  [ $$status -eq 0 ] && grep -q '^FOURSTATE PASS' $(FOURSTATE_DIR)/sim.log \
	  || { echo "FAIL: four-state simulation (status $$status)"; exit 1; }

# SNAPSHOT CROSSING
# The bench's +snapshot_reset run again, inside tests/snapshot_crossing_tb.sv,
# which checks the status snapshot's crossing on the design's own registers.
# The sign-off bench may not reach into the design, so this run stands beside
# it.
SNAPSHOT_DIR ?= $(CHECK_DIR)/snapshot_crossing
SNAPSHOT_PLUSARGS := +test=reset_core +snapshot_reset
SNAPSHOT_MODELS := $(ROOT_DIR)/tb/sg13g2_slgcp_1.v \
                   $(foreach name,$(SRAM_NAMES),$(FLOW_HOME)/platforms/ihp-sg13g2/verilog/$(name).v) \
                   $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
snapshot_bench = $(addprefix $(ROOT_DIR)/,$(shell python3 -c \
  'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["bench"]["files"]))'))
snapshot_period = $(shell python3 -c 'import json; print(json.load(open("$(DESIGN_JSON)"))["clocks"][0]["period_ns"])')

snapshot-check:
	rm -rf $(SNAPSHOT_DIR) && mkdir -p $(SNAPSHOT_DIR)
	@[ -n "$(strip $(DESIGN_FILES))" ] && [ -n "$(strip $(snapshot_bench))" ] || { echo "FAIL: no design or bench files"; exit 1; }
	@for file in $(SNAPSHOT_MODELS) $(DESIGN_FILES) $(snapshot_bench) $(ROOT_DIR)/tests/snapshot_crossing_tb.sv; do \
	  test -f $$file || { echo "FAIL: no file $$file"; exit 1; }; done
	@printf '%s\n' $(DESIGN_FILES) $(snapshot_bench) $(ROOT_DIR)/tests/snapshot_crossing_tb.sv > $(SNAPSHOT_DIR)/files.f
	cd $(ROOT_DIR) && $(call wrapped_bench_command,$(SNAPSHOT_DIR)/files.f,snapshot_crossing_tb,\
	  $(SNAPSHOT_PLUSARGS) +period_ns=$(snapshot_period),$(SNAPSHOT_DIR)/sim.log); status=$$?; \
	  grep -E '^(SNAPSHOT|BENCH)|^snapshot crossing' $(SNAPSHOT_DIR)/sim.log | head -30; \
	  [ $$status -eq 0 ] && grep -q '^SNAPSHOT PASS' $(SNAPSHOT_DIR)/sim.log && grep -q '^BENCH PASS' $(SNAPSHOT_DIR)/sim.log \
	  && ! grep -qE 'FAIL|ERROR|Error' $(SNAPSHOT_DIR)/sim.log || { echo "FAIL: snapshot crossing (status $$status)"; exit 1; }

# CLOCK FIGURES
# CLOCK_STAGE picks the database (4_cts or 6_final). Extracted parasitics are
# read where the stage has them.
CLOCK_STAGE ?= 6_final
CLOCK_DB ?= $(RESULTS)/$(CLOCK_STAGE).odb
CLOCK_SDC ?= $(RESULTS)/$(CLOCK_STAGE).sdc
CLOCK_SPEF ?= $(wildcard $(RESULTS)/$(CLOCK_STAGE).spef)
CLOCK_LOG ?= $(CHECK_DIR)/clock_$(CLOCK_STAGE).log

clock-check:
	mkdir -p $(CHECK_DIR)
	@test -f $(CLOCK_DB) || { echo "FAIL: no database $(CLOCK_DB)"; exit 1; }
	@test -f $(CLOCK_SDC) || { echo "FAIL: no constraints $(CLOCK_SDC)"; exit 1; }
	rm -f $(CLOCK_LOG:.log=.rpt)
	CLOCK_DB=$(CLOCK_DB) CLOCK_SDC=$(CLOCK_SDC) CLOCK_SPEF='$(CLOCK_SPEF)' CLOCK_REPORT=$(CLOCK_LOG:.log=.rpt) \
	  timeout $(CHECK_TIMEOUT) $(call layout_command,$(ROOT_DIR)/scripts/clock_check.tcl) > $(CLOCK_LOG) 2>&1; \
	  status=$$?; cat $(CLOCK_LOG:.log=.rpt) 2>/dev/null || tail -20 $(CLOCK_LOG); \
	  [ $$status -eq 0 ] && grep -q '^clock check: all targets met' $(CLOCK_LOG:.log=.rpt) \
	  || { echo "FAIL: clock check (status $$status)"; exit 1; }
