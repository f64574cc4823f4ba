SYNTH_EXE := gatesyn
export OPENROAD_EXE := /usr/local/bin/laypnr
EQCHECK_EXE := eqcheck

TOOLS_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))

# LAYOUT HOOKS
# Scripts of the layout tool's own commands, which flow/config.mk names.
export ROUTED_CLOCK_HOOK := $(TOOLS_DIR)/route_clock.tcl
LAYOUT_HOOKS := $(ROUTED_CLOCK_HOOK)

# ECO HOLD REPAIR
# The layout tool's hold repair pads every endpoint near the margin by default:
# 210 buffers for the 6 SRAM inputs that missed it on the base. These options
# keep it to the endpoints that miss, and keep placed cells where they are.
ECO_HOLD_REPAIR_ARGS := -hold_missed_only -skip_cell_moves

# SYNTHESIS
# $(1) output folder. Inputs come from SYNTH_* variables of flow.mk.
define synth_command
	SYNTH_TOP='$(DESIGN_TOP)' SYNTH_FILES='$(DESIGN_FILES)' SYNTH_SDC='$(SYNTH_SDC)' SYNTH_SDC_DIR='$(SDC_HELPER_DIR)' \
	SYNTH_LIBS='$(SYNTH_LIBS)' SYNTH_LEFS='$(SYNTH_LEFS)' SYNTH_PARAMETERS='$(DESIGN_PARAMETERS)' \
	SYNTH_DONT_USE='$(SYNTH_DONT_USE)' SYNTH_OUT='$(1)' SYNTH_THREADS='$(FLOW_THREADS)' \
	$(SYNTH_EXE) --run-record $(1)/run.json $(TOOLS_DIR)/synth.tcl > $(1)/synth.log 2>&1 \
	  || { tail -30 $(1)/synth.log; exit 1; }
endef

# LAYOUT SCRIPTS
# $(1) script, run in a fresh session with the flow's environment.
define layout_command
	$(OPENROAD_EXE) -exit -no_init -threads $(FLOW_THREADS) $(1)
endef

# EQUIVALENCE
# Two proofs, both with the scan outputs taken off and scan_en held at 0:
# the RTL against the synthesized netlist, guided by the synthesis stages, and
# that netlist against the layout netlist, register by register. The stages
# describe the synthesized netlist only. The timing repair at the floorplan
# removes and inserts buffers and reconnects inverter chains, and one proof of
# the RTL against such a placed netlist ran out of its 20 minutes on multiplier
# products, where the two proofs together take under half a minute.
# $(1) run folder (a real path), $(2) synthesized netlist, $(3) layout netlist.
define eqcheck_command
	rm -rf $(1) && mkdir -p $(1)/rtl/in $(1)/layout/in
	$(call eqcheck_rtl_job,$(1)/rtl,$(2))
	$(call eqcheck_layout_job,$(1)/layout,$(2),$(3))
	cd $(1)/rtl && $(EQCHECK_EXE) --config job.yaml > eqcheck.out 2>&1; status=$$?; \
	  grep -v 'is at work' eqcheck.out | tail -3; exit $$status
	cd $(1)/layout && $(EQCHECK_EXE) --config job.yaml > eqcheck.out 2>&1; status=$$?; \
	  grep -v 'is at work' eqcheck.out | tail -3; exit $$status
endef

# The reference is the RTL without the scan outputs, which it ties low while
# the layout drives them from the chains. Both designs start from the resets,
# because registers without a reset may power up in states that the RTL never
# reaches. Where the reference findings name values that the RTL leaves open
# (x, undriven, full_case, parallel_case), those may take any value.
define eqcheck_rtl_job
	$(call reference_command,$(1)/in,$(DESIGN_FILES),--remove-port scan_out,$(1)/ref.log)
	cp $(2) $(1)/in/netlist.v
	cp -r $(SYNTH_DIR)/stages $(1)/in/stages
	$(call eqcheck_rtl_config,$(1),$(EQCHECK_BUDGET_S))
endef

# $(1) output folder, $(2) design files, $(3) further options, $(4) log file
define reference_command
	$(SYNTH_EXE) ref --top $(DESIGN_TOP) $(foreach lib,$(SYNTH_LIBS),--lib $(lib)) \
	  $(foreach parameter,$(DESIGN_PARAMETERS),-G $(parameter)) $(3) \
	  --findings $(1)/findings.txt -o $(1)/reference.v $(2) > $(4) 2>&1 \
	  || { tail -20 $(4); exit 1; }
endef

# $(1) run folder with in/reference.v, in/findings.txt, in/netlist.v and
# in/stages, $(2) wall-clock budget in seconds.
define eqcheck_rtl_config
	if grep -qE '^(x|undriven|full_case|parallel_case) ' $(1)/in/findings.txt; then \
	  echo dont_care > $(1)/golden_x; else echo free > $(1)/golden_x; fi
	printf '%s\n' \
	  "input_paths:" \
	  "  - ['in/reference.v', 'in/reference.v.boxes']" \
	  "  - ['in/netlist.v', 'in/reference.v.boxes']" \
	  "verilog_design1_top: '$(DESIGN_TOP)'" \
	  "verilog_design2_top: '$(DESIGN_TOP)'" \
	  "liberty_files: [$(EQCHECK_LIBS)]" \
	  "mode: replace" \
	  "golden_x: $$(cat $(1)/golden_x)" \
	  "coarse_cells: true" \
	  "clock: [clk, pclk]" \
	  "control_rule: off" \
	  "constants: {scan_en: 0}" \
	  "reset: {$(subst @, ,$(subst $(space),$(comma)@,$(foreach reset,$(DESIGN_RESETS),$(reset):@0)))}" \
	  "reset_cycles: 4" \
	  "hints: ['in/stages']" \
	  "report_json: eqcheck.json" \
	  "log_file: eqcheck.log" \
	  "budget_wall_s: $(2)" \
	  "threads: $(FLOW_THREADS)" > $(1)/job.yaml
endef

# The scan flops pair with the flops of synthesis by name. With scan_en at 0
# they load D, so the claim is register by register.
define eqcheck_layout_job
	cp $(2) $(1)/in/golden.v
	cp $(3) $(1)/in/netlist.v
	printf '%s\n' \
	  "input_paths: [in/golden.v, in/netlist.v]" \
	  "verilog_design1_top: '$(DESIGN_TOP)'" \
	  "verilog_design2_top: '$(DESIGN_TOP)'" \
	  "liberty_files: [$(EQCHECK_LIBS)]" \
	  "registers: paired" \
	  "clock: [clk, pclk]" \
	  "control_rule: off" \
	  "constants: {scan_en: 0}" \
	  "report_json: eqcheck.json" \
	  "log_file: eqcheck.log" \
	  "budget_wall_s: $(EQCHECK_BUDGET_S)" \
	  "threads: $(FLOW_THREADS)" > $(1)/job.yaml
endef

EQCHECK_LIBS = $(subst $(space),$(comma) ,$(foreach lib,$(SYNTH_LIBS),'$(lib)'))

empty :=
space := $(empty) $(empty)
comma := ,
