# MUTANT PROOFS
# Equivalence of a mutated copy of the RTL to the RTL itself. The equivalence
# checker takes only a netlist as the candidate, so the mutant is synthesized
# first, with the flow's own synthesis script.

# $(1) output folder, $(2) design files. The reference keeps the scan outputs,
# which the RTL and its synthesis both tie low.
define mutant_reference_command
	$(call reference_command,$(1),$(2),,$(1)/ref.log)
endef

# $(1) run folder (a real path), $(2) reference folder, $(3) synthesis folder of
# the mutant. Registers are free, since the mutant may change one. The exit
# code is kept in $(1)/status: 0 equivalent, 1 different, 2 no answer.
define mutant_proof_command
	rm -rf $(1) && mkdir -p $(1)/in
	cp $(2)/reference.v $(2)/reference.v.boxes $(1)/in/
	cp $(3)/$(DESIGN_TOP).v $(1)/in/netlist.v
	cp -r $(3)/stages $(1)/in/stages
	cp $(2)/findings.txt $(1)/in/
	$(call eqcheck_rtl_config,$(1),$(MUTANT_BUDGET_S))
	cd $(1) && $(EQCHECK_EXE) --config job.yaml > eqcheck.out 2>&1; echo $$? > status; \
	  grep -E 'Verdict|Found difference for' eqcheck.out | sed 's/^\[[^]]*\] \[[^]]*\] \[[^]]*\] //' | cut -c1-160
endef
