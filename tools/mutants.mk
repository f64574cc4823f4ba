# MUTANT PROOFS
# Equivalence of a mutated copy of the RTL to the RTL itself. The equivalence
# checker takes only a netlist as the candidate, so the mutant is synthesized
# first, with the flow's own synthesis script.

# $(1) output folder, $(2) design files. The reference keeps the scan outputs,
# which the RTL and its synthesis both tie low.
define mutant_reference_command
	$(SYNTH_EXE) ref --top $(DESIGN_TOP) $(foreach lib,$(SYNTH_LIBS),--lib $(lib)) \
	  $(foreach parameter,$(DESIGN_PARAMETERS),-G $(parameter)) \
	  --findings $(1)/findings.txt -o $(1)/reference.v $(2) > $(1)/ref.log 2>&1 \
	  || { tail -20 $(1)/ref.log; exit 1; }
endef

# $(1) run folder (a real path), $(2) reference folder, $(3) synthesis folder of
# the mutant. Registers are free, since the mutant may change one. The exit
# code is kept in $(1)/status: 0 equivalent, 1 different, 2 no answer.
define mutant_proof_command
	rm -rf $(1) && mkdir -p $(1)/in
	cp $(2)/reference.v $(2)/reference.v.boxes $(1)/in/
	cp $(3)/$(DESIGN_TOP).v $(1)/in/netlist.v
	cp -r $(3)/stages $(1)/in/stages
	if grep -qE '^(x|undriven|full_case|parallel_case) ' $(2)/findings.txt; then \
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
	  "budget_wall_s: $(MUTANT_BUDGET_S)" \
	  "threads: $(FLOW_THREADS)" > $(1)/job.yaml
	cd $(1) && $(EQCHECK_EXE) --config job.yaml > eqcheck.out 2>&1; echo $$? > status; \
	  grep -E 'Verdict|Found difference for' eqcheck.out | sed 's/^\[[^]]*\] \[[^]]*\] \[[^]]*\] //' | cut -c1-160
endef
