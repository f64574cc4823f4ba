# DERIVATIVE RTL EQUIVALENCE
# Each clock-gated unit of the derivative is proved equal to the base's unit by
# way of both units' synthesized netlists, all with scan_en held at 0:
#   lp     the derivative's RTL against its netlist, clock gates as cells
#   base   the base's RTL against its netlist
#   gated  the base's netlist against the derivative's, register by register,
#          every library clock gate read as an enable
# The units are found by module name in the two design files. make fails
# unless every proof ends equivalent with the claim that its step asks for.
LP_EQUIV_UNITS := settings_sync apb_regs coord_gen feature_store ekf
LP_EQUIV_DIR := $(BUILD_ROOT)/lp/rtl_equivalence
LP_EQUIV_BUDGET_S := 900

# The checker names the bits of a register by their offset and not by the
# declared index, so a register of the RTL declared [63:16] (the filter's
# record) meets the netlist's bit 16 at its own bit 0 and cannot pair by name.
# The RTL proofs of these units leave registers free and start from the reset,
# as the flow's proof does. Their gated proof is paired.
LP_EQUIV_FREE_UNITS := ekf

design_json_files = $(addprefix $(ROOT_DIR)/,$(shell \
  python3 -c 'import json; print(" ".join(json.load(open("$(1)"))["files"]))'))
LP_EQUIV_BASE_FILES := $(call design_json_files,$(ROOT_DIR)/design.json)
LP_EQUIV_FILES := $(call design_json_files,$(ROOT_DIR)/design_lp.json)

.PHONY: lp-rtl-eqcheck

# The derivative's standard-cell Liberty is that of FLOW_VARIANT=lp, so the
# target runs in that variant.
ifneq ($(FLOW_VARIANT),lp)
lp-rtl-eqcheck:
	$(MAKE) --no-print-directory FLOW_VARIANT=lp lp-rtl-eqcheck
else
lp-rtl-eqcheck: $(foreach unit,$(LP_EQUIV_UNITS),$(foreach step,lp base gated,$(LP_EQUIV_DIR)/$(unit)/$(step)/status))
	@$(PYTHON) $(TOOLS_DIR)/proof_summary.py --units $(LP_EQUIV_UNITS) --free-units $(LP_EQUIV_FREE_UNITS) \
	  --folder $(LP_EQUIV_DIR) --table $(LP_EQUIV_DIR)/summary.txt
endif

.PRECIOUS: $(LP_EQUIV_DIR)/%/ports_lp.json $(LP_EQUIV_DIR)/%/ports_base.json $(LP_EQUIV_DIR)/%/proof_lp.sv \
           $(LP_EQUIV_DIR)/%/proof_base.sv $(LP_EQUIV_DIR)/%/synth_lp/netlist.v $(LP_EQUIV_DIR)/%/synth_base/netlist.v

# PORTS AND WRAPPERS
# Both versions of a unit are wrapped in a module with the derivative's ports,
# so that the base's unit gains scan_en as an open input and every register
# has the same path in both designs.
$(LP_EQUIV_DIR)/%/ports_lp.json: $(LP_EQUIV_FILES)
	mkdir -p $(@D)
	$(SYNTH_EXE) ports --top $* -o $@ $(LP_EQUIV_FILES) > $(@D)/ports_lp.log 2>&1 || { tail -20 $(@D)/ports_lp.log; exit 1; }

$(LP_EQUIV_DIR)/%/ports_base.json: $(LP_EQUIV_BASE_FILES)
	mkdir -p $(@D)
	$(SYNTH_EXE) ports --top $* -o $@ $(LP_EQUIV_BASE_FILES) > $(@D)/ports_base.log 2>&1 || { tail -20 $(@D)/ports_base.log; exit 1; }

$(LP_EQUIV_DIR)/%/proof_lp.sv: $(LP_EQUIV_DIR)/%/ports_lp.json $(ROOT_DIR)/scripts/proof_wrapper.py
	$(PYTHON) $(ROOT_DIR)/scripts/proof_wrapper.py --module $* --ports $< --unit-ports $< --output $@

$(LP_EQUIV_DIR)/%/proof_base.sv: $(LP_EQUIV_DIR)/%/ports_lp.json $(LP_EQUIV_DIR)/%/ports_base.json $(ROOT_DIR)/scripts/proof_wrapper.py
	$(PYTHON) $(ROOT_DIR)/scripts/proof_wrapper.py --module $* --ports $< --unit-ports $(word 2,$^) --output $@

# SYNTHESIS OF BOTH UNITS
# The flow's synthesis script, with the unit constraints.
$(LP_EQUIV_DIR)/%/status $(LP_EQUIV_DIR)/%/netlist.v: DESIGN_TOP = $*_proof
$(LP_EQUIV_DIR)/%/status $(LP_EQUIV_DIR)/%/netlist.v: DESIGN_PARAMETERS =
$(LP_EQUIV_DIR)/%/synth_lp/netlist.v: DESIGN_FILES = $(LP_EQUIV_FILES) $(LP_EQUIV_DIR)/$*/proof_lp.sv
$(LP_EQUIV_DIR)/%/synth_base/netlist.v: DESIGN_FILES = $(LP_EQUIV_BASE_FILES) $(LP_EQUIV_DIR)/$*/proof_base.sv
$(LP_EQUIV_DIR)/%/netlist.v: SYNTH_SDC = $(ROOT_DIR)/constraints/units.sdc

define lp_rtl_synthesis
	rm -rf $(@D) && mkdir -p $(@D)
	$(call synth_command,$(@D))
	cp $(@D)/$(DESIGN_TOP).v $@
endef

$(LP_EQUIV_DIR)/%/synth_lp/netlist.v: $(LP_EQUIV_DIR)/%/proof_lp.sv $(LP_EQUIV_FILES) $(ROOT_DIR)/constraints/units.sdc \
                                    $(TOOLS_DIR)/synth.tcl
	$(lp_rtl_synthesis)

$(LP_EQUIV_DIR)/%/synth_base/netlist.v: $(LP_EQUIV_DIR)/%/proof_base.sv $(LP_EQUIV_BASE_FILES) \
                                      $(ROOT_DIR)/constraints/units.sdc $(TOOLS_DIR)/synth.tcl
	$(lp_rtl_synthesis)

# JOBS
# Clocks and resets are the unit's own of clk, gclk, pclk, rst_n and presetn.
# $(1) run folder, $(2) unit, $(3) key lines of the claim.
define lp_rtl_job
	printf '%s\n' \
	  "verilog_design1_top: '$(2)_proof'" \
	  "verilog_design2_top: '$(2)_proof'" \
	  "liberty_files: [$(EQCHECK_LIBS)]" \
	  $(3) \
	  "clock: [$$($(PYTHON) -c '$(lp_rtl_ports)' $(LP_EQUIV_DIR)/$(2)/ports_lp.json $(2) clk gclk pclk)]" \
	  "control_rule: off" \
	  "constants: {scan_en: 0}" \
	  "report_json: eqcheck.json" \
	  "log_file: eqcheck.log" \
	  "budget_wall_s: $(LP_EQUIV_BUDGET_S)" \
	  "threads: $(FLOW_THREADS)" >> $(1)/job.yaml
endef

lp_rtl_ports = import json, sys; ports = json.load(open(sys.argv[1]))["modules"][sys.argv[2]]["ports"]; \
  print(", ".join(name for name in sys.argv[3:] if name in ports))

# Paired registers may hold the complement of their partner, because a
# register that resets to 1 is built as an inverted flip-flop that resets to 0.
lp_rtl_paired = "registers: paired" "polarity: either" "controls: plain"

# The exit code is kept in status: 0 equivalent, 1 different, 2 no answer,
# 3 to 5 refused or not run.
define lp_rtl_run
	cd $(1) && $(EQCHECK_EXE) --config job.yaml > eqcheck.out 2>&1; echo $$? > status; \
	  grep -E 'Verdict|Found difference for' eqcheck.out | sed 's/^\[[^]]*\] \[[^]]*\] \[[^]]*\] //' | cut -c1-200
endef

lp_rtl_free = "mode: replace" \
  "golden_x: $$(grep -qE '^(x|undriven|full_case|parallel_case) ' $(1)/in/findings.txt && echo dont_care || echo free)" \
  "reset: {$$($(PYTHON) -c '$(lp_rtl_ports)' $(LP_EQUIV_DIR)/$(2)/ports_lp.json $(2) rst_n presetn | sed 's/$(comma)/: 0$(comma)/g; s/$$/: 0/')}" \
  "reset_cycles: 4"

# RTL PROOFS
# The reference is the unit's RTL in its wrapper. Paired proofs ask the
# netlist to agree whatever an x of the RTL holds. Free proofs start from the
# resets and let the values that the RTL leaves open take any value, as in the
# flow's proof.
# $(1) run folder, $(2) unit, $(3) design files with the wrapper, $(4) netlist.
define lp_rtl_proof
	rm -rf $(1) && mkdir -p $(1)/in
	$(call reference_command,$(1)/in,$(3),,$(1)/ref.log)
	cp $(4) $(1)/in/netlist.v
	cp -r $(dir $(4))stages $(1)/in/stages
	printf '%s\n' \
	  "input_paths:" \
	  "  - ['in/reference.v', 'in/reference.v.boxes']" \
	  "  - ['in/netlist.v', 'in/reference.v.boxes']" \
	  "coarse_cells: true" \
	  "hints: ['in/stages']" > $(1)/job.yaml
	$(call lp_rtl_job,$(1),$(2),$(if $(filter $(2),$(LP_EQUIV_FREE_UNITS)),$(lp_rtl_free),$(lp_rtl_paired) "golden_x: free"))
	$(call lp_rtl_run,$(1))
endef

$(LP_EQUIV_DIR)/%/lp/status: $(LP_EQUIV_DIR)/%/synth_lp/netlist.v $(TOOLS_DIR)/lp_rtl_equivalence.mk
	$(call lp_rtl_proof,$(@D),$*,$(LP_EQUIV_FILES) $(LP_EQUIV_DIR)/$*/proof_lp.sv,$<)

$(LP_EQUIV_DIR)/%/base/status: $(LP_EQUIV_DIR)/%/synth_base/netlist.v $(TOOLS_DIR)/lp_rtl_equivalence.mk
	$(call lp_rtl_proof,$(@D),$*,$(LP_EQUIV_BASE_FILES) $(LP_EQUIV_DIR)/$*/proof_base.sv,$<)

# GATED PROOF
# A flip-flop clocked through sg13g2_slgcp_1 is read as a flip-flop on the
# gate's CLK that loads when GATE or SCE is 1, and SCE is 0 through scan_en.
# This is exact for the cell: its latch is open while CLK is low and GCLK is
# CLK and the latch, so GCLK rises exactly at the CLK edges before which the
# enable was 1 and never between them.
$(LP_EQUIV_DIR)/%/gated/status: $(LP_EQUIV_DIR)/%/synth_base/netlist.v $(LP_EQUIV_DIR)/%/synth_lp/netlist.v \
                              $(TOOLS_DIR)/lp_rtl_equivalence.mk
	rm -rf $(@D) && mkdir -p $(@D)/in
	cp $< $(@D)/in/golden.v
	cp $(word 2,$^) $(@D)/in/netlist.v
	echo "input_paths: [in/golden.v, in/netlist.v]" > $(@D)/job.yaml
	$(call lp_rtl_job,$(@D),$*,$(lp_rtl_paired) "clock_gates: as_enables")
	$(call lp_rtl_run,$(@D))
