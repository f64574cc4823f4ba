# FORMAL CHECKS
# Property proofs on the RTL of the configuration that make builds, and the
# matching structural check on its synthesized netlist.

.PHONY: snapshot-proof snapshot-reset-check

# SNAPSHOT PROOF
# settings_sync, read from the file that the design list names, in the harness
# of tests/formal: with both clocks, both resets and every input free, the
# status snapshot may change only at a rising clk edge that follows a capture.
# The prove task must end in a proof by k-induction. A counterexample, an
# undecided proof or a time-out fails. The cover task must reach a capture that
# writes the snapshot, so the proof cannot pass on a snapshot that never
# changes.
SNAPSHOT_PROOF_DIR ?= $(CHECK_DIR)/snapshot_proof
SNAPSHOT_PROOF_DEPTH := 4
SNAPSHOT_COVER_DEPTH := 12
SNAPSHOT_PROOF_TIMEOUT := 600
SNAPSHOT_PROOF_MODULES := sumbawa_pkg sync_2ff clock_gate settings_sync
SNAPSHOT_PROOF_MODELS := $(ROOT_DIR)/tests/formal/step_delay.v $(ROOT_DIR)/tests/formal/clock_gate_cell.v
SNAPSHOT_PROOF_HARNESS := $(ROOT_DIR)/tests/formal/snapshot_harness.sv
snapshot_proof_rtl = $(foreach module,$(SNAPSHOT_PROOF_MODULES),$(filter %/$(module).sv,$(DESIGN_FILES)))

snapshot-proof: $(VARIANT_RTL_FILES)
	rm -rf $(SNAPSHOT_PROOF_DIR) && mkdir -p $(SNAPSHOT_PROOF_DIR)
	@[ $(words $(snapshot_proof_rtl)) -eq $(words $(SNAPSHOT_PROOF_MODULES)) ] \
	  || { echo "FAIL: snapshot proof: $(notdir $(DESIGN_JSON)) does not name each of $(SNAPSHOT_PROOF_MODULES) once"; exit 1; }
	@for file in $(snapshot_proof_rtl) $(SNAPSHOT_PROOF_MODELS) $(SNAPSHOT_PROOF_HARNESS); do \
	  test -f $$file || { echo "FAIL: snapshot proof: no file $$file"; exit 1; }; done
	@for tool in sby yosys yosys-smtbmc yices-smt2; do \
	  command -v $$tool > /dev/null || { echo "FAIL: snapshot proof: no $$tool"; exit 1; }; done
	@printf '%s\n' \
	  "[tasks]" "prove" "cover" "" \
	  "[options]" "prove: mode prove" "prove: depth $(SNAPSHOT_PROOF_DEPTH)" \
	  "cover: mode cover" "cover: depth $(SNAPSHOT_COVER_DEPTH)" "multiclock on" "timeout $(SNAPSHOT_PROOF_TIMEOUT)" "" \
	  "[engines]" "smtbmc yices" "" \
	  "[script]" \
	  "read_verilog -formal $(SNAPSHOT_PROOF_MODELS)" \
	  "read_slang $(snapshot_proof_rtl) $(SNAPSHOT_PROOF_HARNESS) --top snapshot_harness" \
	  "prep -top snapshot_harness" \
	  > $(SNAPSHOT_PROOF_DIR)/snapshot.sby
	@echo "settings_sync: $(filter %/settings_sync.sv,$(snapshot_proof_rtl))"
	cd $(SNAPSHOT_PROOF_DIR) && TMPDIR=/tmp timeout $(CHECK_TIMEOUT) sby -f -j 2 snapshot.sby prove cover > sby.log 2>&1; \
	  status=$$?; \
	  prove=$$(cut -d' ' -f1 snapshot_prove/status 2>/dev/null); cover=$$(cut -d' ' -f1 snapshot_cover/status 2>/dev/null); \
	  grep -E 'failed assertion|reached cover|summary: successful|DONE' sby.log | sed 's/^SBY *[0-9:]* *//'; \
	  if [ $$status -eq 0 ] && [ "$$prove" = PASS ] && [ "$$cover" = PASS ] \
	    && grep -q '\[snapshot_prove\] summary: successful proof by k-induction' sby.log; then \
	    echo "PASS: snapshot proof, the snapshot changes only at a capture"; \
	  else echo "FAIL: snapshot proof (prove $${prove:-no result}, cover $${cover:-no result}, status $$status, log $(SNAPSHOT_PROOF_DIR)/sby.log)"; \
	    exit 1; fi

# SNAPSHOT RESET
# The netlist's side of the proof: every flop of u_settings_sync's snapshot and
# snapshot_events, one for each bit that the RTL declares, must have its
# asynchronous clear and preset tied to their inactive level. The synthesized
# netlist is made first where it is out of date. SNAPSHOT_RESET_NETLIST takes
# another netlist in its place.
SNAPSHOT_RESET_NETLIST ?= $(NETLIST)
SNAPSHOT_RESET_DIR ?= $(CHECK_DIR)/snapshot_reset
snapshot_reset_rtl = $(filter %/settings_sync.sv,$(DESIGN_FILES))

snapshot-reset-check: $(VARIANT_RTL_FILES) $(filter $(NETLIST),$(SNAPSHOT_RESET_NETLIST))
	rm -rf $(SNAPSHOT_RESET_DIR) && mkdir -p $(SNAPSHOT_RESET_DIR)
	@test -f $(SNAPSHOT_RESET_NETLIST) || { echo "FAIL: no netlist $(SNAPSHOT_RESET_NETLIST)"; exit 1; }
	@[ $(words $(snapshot_reset_rtl)) -eq 1 ] && test -f $(snapshot_reset_rtl) \
	  || { echo "FAIL: no single settings_sync in $(notdir $(DESIGN_JSON))"; exit 1; }
	$(PYTHON) $(ROOT_DIR)/scripts/snapshot_reset.py --netlist $(SNAPSHOT_RESET_NETLIST) --rtl $(snapshot_reset_rtl) \
	  --liberty $(STDCELL_LIB) --report $(SNAPSHOT_RESET_DIR)/flops.tsv > $(SNAPSHOT_RESET_DIR)/check.log 2>&1; \
	  status=$$?; cat $(SNAPSHOT_RESET_DIR)/check.log; [ $$status -eq 0 ]
