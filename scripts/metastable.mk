# COMMIT HANDSHAKE WITH LATE SYNCHRONIZERS
# The bench's +test=commit_reset +commit_rounds run, with every sync_2ff taken
# from tests/sync_2ff_delayed.sv, in which picked bits resolve one clock edge
# late. The runs hold nothing late, commit_ack alone, held_flag alone, and the
# bits of u_to_apb or of every synchronizer at edges drawn from a fixed seed.
# Each run must pass the bench. METASTABLE_OVERRIDES lists files that take the
# place of the design files of the same name.
METASTABLE_DIR ?= $(CHECK_DIR)/commit_metastable
METASTABLE_OVERRIDES ?=
METASTABLE_MODEL := $(ROOT_DIR)/tests/sync_2ff_delayed.sv
METASTABLE_TEST := commit_reset
METASTABLE_EVENTS := $(ROOT_DIR)/tests/cases/$(METASTABLE_TEST)_events.hex
METASTABLE_PLUSARGS := +test=$(METASTABLE_TEST) +commit_rounds +verbose
METASTABLE_SYNC := u_settings_sync.u_to_apb
METASTABLE_SEED := 1

# u_to_apb carries {held_flag, valid_flag, core_active, snapshot_ack, commit_ack}
METASTABLE_RUNS := none ack_late held_late random random_all
metastable_none :=
metastable_ack_late = +late_sync=$(METASTABLE_SYNC) +late_bits=01 +late_after_ns=$(metastable_start_ns)
metastable_held_late = +late_sync=$(METASTABLE_SYNC) +late_bits=10 +late_after_ns=$(metastable_start_ns)
metastable_random = +late_sync=$(METASTABLE_SYNC) +late_bits=1f +late_seed=$(METASTABLE_SEED) \
                    +late_after_ns=$(metastable_start_ns)
metastable_random_all = +late_sync=all +late_seed=$(METASTABLE_SEED) +late_after_ns=$(metastable_start_ns)

# The delays start at the end of the test's file events, so they reach only the
# commit rounds. The file events expect the frame after a commit with rst_n 12
# clk periods on to stay idle, which holds only at the nominal latency. With a
# flag one pclk edge late, the request is still pending there and loads after
# the release, which the interface allows.
metastable_start_ns = $(shell python3 -c 'import math; \
  ends = [int(line[0:8], 16) for line in open("$(METASTABLE_EVENTS)") if line[8:10].lower() == "ff"]; \
  print(math.ceil(max(ends) * $(snapshot_period)) if ends else "")')

metastable_top = $(shell python3 -c 'import json; print(json.load(open("$(DESIGN_JSON)"))["bench"]["top"])')
metastable_files = $(foreach file,$(patsubst $(ROOT_DIR)/rtl/sync_2ff.sv,$(METASTABLE_MODEL),$(DESIGN_FILES)), \
  $(or $(filter %/$(notdir $(file)),$(abspath $(METASTABLE_OVERRIDES))),$(file)))
metastable_runs := $(addprefix commit-metastable-,$(METASTABLE_RUNS))

.PHONY: commit-metastable-check $(metastable_runs)

commit-metastable-check: $(VARIANT_RTL_FILES)
	rm -rf $(METASTABLE_DIR) && mkdir -p $(METASTABLE_DIR)
	@[ -n "$(strip $(DESIGN_FILES))" ] && [ -n "$(strip $(snapshot_bench))" ] || { echo "FAIL: no design or bench files"; exit 1; }
	@[ -n "$(filter $(METASTABLE_MODEL),$(metastable_files))" ] && [ -z "$(filter %/sync_2ff.sv,$(metastable_files))" ] \
	  || { echo "FAIL: rtl/sync_2ff.sv not replaced by $(METASTABLE_MODEL)"; exit 1; }
	@for file in $(SNAPSHOT_MODELS) $(metastable_files) $(snapshot_bench) $(METASTABLE_EVENTS); do \
	  test -f $$file || { echo "FAIL: no file $$file"; exit 1; }; done
	@[ -n "$(metastable_start_ns)" ] || { echo "FAIL: no end event in $(METASTABLE_EVENTS)"; exit 1; }
	@printf '%s\n' $(metastable_files) $(snapshot_bench) > $(METASTABLE_DIR)/files.f
	status=0; \
	$(MAKE) --no-print-directory -k $(metastable_runs) || status=1; \
	for run in $(METASTABLE_RUNS); do \
	  cat $(METASTABLE_DIR)/$$run.result 2>/dev/null || echo "commit metastable $$run: FAIL, no result"; done; \
	[ $$status -eq 0 ] && echo "COMMIT METASTABLE PASS: $(words $(METASTABLE_RUNS)) runs" \
	  || { echo "COMMIT METASTABLE FAIL"; exit 1; }

# One run: the bench must pass, and a run with late bits must have held at
# least one change, or its plusargs picked nothing.
$(metastable_runs): commit-metastable-%:
	@test -f $(METASTABLE_DIR)/files.f || { echo "FAIL: no $(METASTABLE_DIR)/files.f; make commit-metastable-check writes it"; exit 1; }
	@rm -f $(METASTABLE_DIR)/$*.result
	@start=$$(date +%s); \
	cd $(ROOT_DIR) && $(call wrapped_bench_command,$(METASTABLE_DIR)/files.f,$(metastable_top),\
	  $(METASTABLE_PLUSARGS) +period_ns=$(snapshot_period) $(metastable_$*),$(METASTABLE_DIR)/$*.log); status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	late=$$(sed -n 's/^LATE SYNC: .*, \([0-9]*\) changes resolved one edge late$$/\1/p' $(METASTABLE_DIR)/$*.log \
	  | awk '{ sum += $$1 } END { print sum + 0 }'); \
	grep -E '^BENCH FAIL' $(METASTABLE_DIR)/$*.log | head -5; \
	if [ $$status -ne 0 ]; then result="FAIL, simulator status $$status"; \
	elif ! grep -q '^BENCH PASS' $(METASTABLE_DIR)/$*.log || grep -q '^BENCH FAIL' $(METASTABLE_DIR)/$*.log; then \
	  result="FAIL, $$(grep -c '^BENCH FAIL' $(METASTABLE_DIR)/$*.log) BENCH FAIL lines"; \
	elif [ -n "$(metastable_$*)" ] && [ $$late -eq 0 ]; then result="FAIL, no change resolved late"; \
	elif [ -z "$(metastable_$*)" ] && grep -q '^LATE SYNC' $(METASTABLE_DIR)/$*.log; then result="FAIL, late bits picked"; \
	else result="PASS"; fi; \
	echo "commit metastable $*: $$result, $$late changes late, $$seconds s" | tee $(METASTABLE_DIR)/$*.result; \
	[ "$$result" = PASS ]
