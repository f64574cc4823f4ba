# MUTANT PROOFS
# A patch in tests/mutants makes one mutant of the sign-off draws in a copy of
# rtl/. The copy is synthesized and proved against the RTL. Every mutant in
# MUTANTS_EQUIVALENT must be proved equivalent, and every one in
# MUTANTS_DIFFERENT, which the bench catches, must be found different.
# MUTANTS_UNPROVED are survivors that the proof could not settle (no answer
# in its budget, or a difference at SRAM pins only); make does not run them,
# but each can be given as MUTANTS_EQUIVALENT for a rerun.
include $(ROOT_DIR)/tools/mutants.mk

MUTANT_DIR := $(FLOW_BUILD)/mutants
MUTANT_BUDGET_S ?= 600
MUTANTS_EQUIVALENT ?= s_positive_bound build_saturation_bit9
MUTANTS_DIFFERENT ?= rect_tdata_unreset
MUTANTS_UNPROVED := reciprocal_tag_first frame_tail_wrap clear_toggle_inverted rect_gate_test_enable \
                    vector_exp_every_cycle word_ready_right build_tag_cancel rows_active_left

DESIGN_SOURCES := $(DESIGN_FILES)

.PHONY: mutant-proofs

mutant-proofs: $(foreach name,$(MUTANTS_EQUIVALENT) $(MUTANTS_DIFFERENT),$(MUTANT_DIR)/$(name)/proof/status)
	@status=0; \
	for name in $(MUTANTS_EQUIVALENT); do \
	  result=$$(cat $(MUTANT_DIR)/$$name/proof/status); \
	  if [ "$$result" = 0 ]; then echo "equivalent: $$name"; \
	  else echo "FAIL: $$name not proved equivalent (exit $$result)"; status=1; fi; \
	done; \
	for name in $(MUTANTS_DIFFERENT); do \
	  result=$$(cat $(MUTANT_DIR)/$$name/proof/status); \
	  if [ "$$result" = 1 ]; then echo "different: $$name"; \
	  else echo "FAIL: $$name not found different (exit $$result)"; status=1; fi; \
	done; \
	exit $$status

# REFERENCE
$(MUTANT_DIR)/reference/reference.v: $(DESIGN_SOURCES)
	rm -rf $(MUTANT_DIR)/reference && mkdir -p $(MUTANT_DIR)/reference
	$(call mutant_reference_command,$(MUTANT_DIR)/reference,$(DESIGN_SOURCES))

# ONE MUTANT
# The mutant's design files are the project's, taken from its copy of rtl/.
$(MUTANT_DIR)/%/proof/status: DESIGN_FILES = $(subst $(ROOT_DIR)/rtl/,$(MUTANT_DIR)/$*/rtl/,$(DESIGN_SOURCES))

$(MUTANT_DIR)/%/proof/status: $(ROOT_DIR)/tests/mutants/%.patch $(MUTANT_DIR)/reference/reference.v \
                              $(DESIGN_SOURCES) $(ROOT_DIR)/tools/synth.tcl
	rm -rf $(MUTANT_DIR)/$* && mkdir -p $(MUTANT_DIR)/$*/synth
	cp -r $(ROOT_DIR)/rtl $(MUTANT_DIR)/$*/rtl
	cd $(MUTANT_DIR)/$* && patch -s -p0 --no-backup-if-mismatch < $< \
	  || { echo "FAIL: $(notdir $<) does not apply to rtl/"; exit 1; }
	$(call synth_command,$(MUTANT_DIR)/$*/synth)
	$(call mutant_proof_command,$(MUTANT_DIR)/$*/proof,$(MUTANT_DIR)/reference,$(MUTANT_DIR)/$*/synth)
	@echo "$*: exit $$(cat $@)"
