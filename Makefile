# Sumbawa-RECT build, checks and hand-off views

export PDK_ROOT ?= /opt/pdk
export FLOW_HOME ?= /opt/orfs/flow
PYTHON ?= python3

SIGNOFF_CORES := 8

include flow/flow.mk
include scripts/checks.mk
include scripts/formal.mk
include scripts/metastable.mk
include eco/eco.mk
include flow/handoff.mk
include scripts/mutants.mk
include scripts/power.mk
include tools/lp_rtl_equivalence.mk

.DEFAULT_GOAL := all

SIGNOFF_CONFIG := signoff/sumbawa_rect.toml

# LOW-POWER DERIVATIVE
# make FLOW_VARIANT=lp TARGET builds and checks the derivative (flow/flow.mk
# says how). Its sign-off configuration and runs are its own. Targets that
# need the ECO revision, or write results of the base outside the variant's
# build folder (hand-off views, power and unit tables, run records), are the
# base's alone.
LP_STAGES := synth place cts route final
LP_REFUSED := ci clean drc-extra signoff signoff-record unit-sizes mutant-proofs power-by-unit handoff handoff-%

LP_SIGNOFF_CONFIG := signoff/sumbawa_rect_lp.toml
LP_ECO_SIGNOFF_CONFIG := signoff/sumbawa_rect_lp_eco.toml

ifeq ($(FLOW_VARIANT),lp)
SIGNOFF_CONFIG := $(LP_SIGNOFF_CONFIG)
SIGNOFF_OUT := $(LP_SIGNOFF_OUT)
ifneq ($(filter $(LP_REFUSED),$(MAKECMDGOALS)),)
$(error $(filter $(LP_REFUSED),$(MAKECMDGOALS)): the base's alone, not made for FLOW_VARIANT=lp (its build folder is emptied by clean-flow))
endif
endif

.PHONY: $(addprefix lp-,$(LP_STAGES))

$(addprefix lp-,$(LP_STAGES)): lp-%:
	$(MAKE) FLOW_VARIANT=lp $*

# B STEPPING OF THE DERIVATIVE
# make lp-eco repairs the derivative's released routed database for the ECO
# limits into the flow variant lp_eco (eco/eco.mk says how).
LP_ECO_TARGETS := eco eco-measure-base eco-measure eco-repair eco-finish eco-eqcheck eco-checks

.PHONY: $(addprefix lp-,$(LP_ECO_TARGETS))

$(addprefix lp-,$(LP_ECO_TARGETS)): lp-%:
	$(MAKE) FLOW_VARIANT=lp $*

# The derivative's whole sign-off run and the project's checks on its layout:
# the synthesized netlist's clock gates, the equivalence of the placed netlist
# with its RTL, the equivalence of its clock-gated units with the base's
# (lp-rtl-eqcheck), and the scan, four-state, clock gate and clock checks on
# the routed layout. make signoff runs them after the two revisions; lp-signoff
# runs them alone.
.PHONY: lp-signoff lp-checks

define lp_signoff_commands
	signoff run $(LP_SIGNOFF_CONFIG) $(SIGNOFF_RUN_ARGS) -j $(SIGNOFF_CORES) --out $(LP_SIGNOFF_OUT)/full || status=1; \
	$(MAKE) --no-print-directory lp-checks || status=1;
endef

lp-signoff: lp-final
	status=0; \
	$(lp_signoff_commands) \
	exit $$status

lp-checks:
	status=0; \
	$(MAKE) --no-print-directory FLOW_VARIANT=lp clock-gate-check-synth || status=1; \
	$(MAKE) --no-print-directory FLOW_VARIANT=lp eqcheck || status=1; \
	$(MAKE) --no-print-directory lp-rtl-eqcheck || status=1; \
	$(MAKE) --no-print-directory FLOW_VARIANT=lp checks SCAN_STAGE=6_final || status=1; \
	$(MAKE) --no-print-directory FLOW_VARIANT=lp crossing-checks || status=1; \
	exit $$status

# B STEPPING'S POWER BY UNIT
# The power split of the derivative and of its B stepping, each from its own
# sign-off run, side by side. The tables stay in the build folder.
LP_POWER_SIGNOFF ?= $(LP_SIGNOFF_OUT)/full
LP_ECO_POWER_SIGNOFF ?= $(LP_ECO_SIGNOFF_OUT)/full

.PHONY: lp-eco-power

lp-eco-power:
	$(MAKE) --no-print-directory power-by-unit POWER_LAYOUT=lp POWER_SIGNOFF=$(LP_POWER_SIGNOFF) \
	  POWER_CSV=$(BUILD)/power_lp/table.csv
	$(MAKE) --no-print-directory power-by-unit POWER_LAYOUT=lp_eco POWER_SIGNOFF=$(LP_ECO_POWER_SIGNOFF) \
	  POWER_CSV=$(BUILD)/power_lp_eco/table.csv
	$(MAKE) --no-print-directory power-compare POWER_BEFORE=$(BUILD)/power_lp POWER_AFTER=$(BUILD)/power_lp_eco \
	  POWER_COMPARE=$(BUILD)/power_compare_lp_eco

.PHONY: all ci eco-validate drc-extra signoff-record model-test signoff-lock signoff-function signoff-early signoff placed-timing picture unit-sizes clean

all: place

# CONTINUOUS INTEGRATION
# Sources, bench and model tests first, then the layout through placement.
ci: signoff-lock eco-validate model-test signoff-function lp-function crossing-checks mutant-proofs place \
    clock-gate-check-synth eqcheck signoff-early

# The derivative's configurations read, its bench, and the crossing checks.
.PHONY: lp-function crossing-checks

lp-function:
	signoff validate $(LP_SIGNOFF_CONFIG)
	signoff validate $(LP_ECO_SIGNOFF_CONFIG)
	$(MAKE) --no-print-directory FLOW_VARIANT=lp signoff-function SIGNOFF_FUNCTION_GROUPS=lock,design,bench
	$(MAKE) --no-print-directory FLOW_VARIANT=lp crossing-checks

# The settings crossing's own checks: the snapshot crossing check, the snapshot
# proof, the snapshot reset check of the synthesized netlist and the commit
# check with late synchronizers.
crossing-checks:
	status=0; \
	$(MAKE) --no-print-directory snapshot-check || status=1; \
	$(MAKE) --no-print-directory snapshot-proof || status=1; \
	$(MAKE) --no-print-directory snapshot-reset-check || status=1; \
	$(MAKE) --no-print-directory commit-metastable-check || status=1; \
	exit $$status

signoff-lock:
	signoff lock

# The ECO's configuration is read, and its patches are applied to a copy.
eco-validate: eco-source
	signoff validate $(ECO_SIGNOFF_CONFIG)

model-test:
	$(PYTHON) model/test_precision.py
	$(PYTHON) model/test_ekf.py
	$(PYTHON) tests/cases/check_generated.py

SIGNOFF_FUNCTION_GROUPS ?= lock,design,bench,coverage,mutants

signoff-function:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --only $(SIGNOFF_FUNCTION_GROUPS) --out $(SIGNOFF_OUT)/function

signoff-early: early-def
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --early $(FLOW_BUILD)/placed.def --out $(SIGNOFF_OUT)/early

# PLACED TIMING
# Functional mode at the slow corner on the placed database, ideal clocks.
placed-timing: $(RESULTS)/3_place.odb
	PLACED_DB=$< $(call layout_command,scripts/placed_timing.tcl) > $(FLOW_BUILD)/placed_timing.rpt 2>&1 \
	  || { tail -20 $(FLOW_BUILD)/placed_timing.rpt; exit 1; }
	grep -E '^(tns|wns|worst slack)' $(FLOW_BUILD)/placed_timing.rpt

# LAYOUT PICTURE
# Standard cells coloured by unit, SRAMs outlined, grid and wires left out.
# doc/layout.png is this picture of the signed-off run, copied by hand.
PICTURE_DEF ?= $(RESULTS)/6_final.def

picture: $(PICTURE_DEF)
	mkdir -p $(FLOW_BUILD)
	rm -f $(FLOW_BUILD)/layout.png
	PICTURE_DEF=$< PICTURE_WIDTH=900 PICTURE_FILE=$(FLOW_BUILD)/layout.png \
	  klayout -zz -r scripts/layout_picture.py > $(FLOW_BUILD)/layout_picture.log 2>&1 \
	  || { tail -5 $(FLOW_BUILD)/layout_picture.log; exit 1; }
	cat $(FLOW_BUILD)/layout_picture.log
	test -s $(FLOW_BUILD)/layout.png

# UNIT SIZES
# Each unit synthesized on its own at the block's FRAC_BITS, for the plan's
# size figures. Units that share a module are synthesized once.
UNIT_BUILD := $(FLOW_BUILD)/units
UNIT_NAMES := reset_sync pass_through apb_regs settings_sync frame_timer line_writer line_buffer coord_gen \
              reciprocal distortion bank_fetch bilinear rect_out feature_store ekf homography_build
UNIT_FRAC_BITS := 10
FRAC_BITS_UNITS := reciprocal distortion bank_fetch bilinear

unit-sizes: $(foreach unit,$(UNIT_NAMES),$(UNIT_BUILD)/$(unit)/cells.txt)
	$(PYTHON) scripts/unit_sizes.py --top rtl/sumbawa_rect.sv --frac-bits $(UNIT_FRAC_BITS) \
	  --output runs/unit_sizes.csv $^
	cat runs/unit_sizes.csv

$(UNIT_BUILD)/%/cells.txt: DESIGN_TOP = $*
$(UNIT_BUILD)/%/cells.txt: SYNTH_SDC = $(ROOT_DIR)/constraints/units.sdc
$(UNIT_BUILD)/%/cells.txt: DESIGN_PARAMETERS = $(if $(filter $*,$(FRAC_BITS_UNITS)),FRAC_BITS=$(UNIT_FRAC_BITS))
$(UNIT_BUILD)/%/cells.txt: $(DESIGN_FILES) constraints/units.sdc tools/synth.tcl scripts/unit_cells.tcl
	mkdir -p $(@D)
	$(call synth_command,$(@D))
	UNIT_TOP=$* UNIT_NETLIST=$(@D)/$*.v UNIT_CELLS=$@ $(call layout_command,scripts/unit_cells.tcl) \
	  > $(@D)/unit_cells.log 2>&1 || { tail -20 $(@D)/unit_cells.log; exit 1; }

# SIGN-OFF
# The release run: the base, its ECO revision, the low-power derivative and
# its B stepping, each with the whole release run of the sign-off command on
# its final layout and the project's checks on that layout, and the hand-off
# views of all four with their checks. make fails if any of them does.
# The sign-off runs go one after another, because one run's processes hold up
# to 27 GB at once, 14 GB in the largest (B1). The project's checks and the
# hand-off views need only the layouts, so they are made beside the sign-off
# runs at a lower priority, and the views are checked against the runs once
# these have ended. The run does not start with less than SIGNOFF_FREE_GB of free disk
# space, and it writes its times, peak memory and disk use to RELEASE_DIR.
# The record of figures that a release compares with is written by
# signoff-record, in a run of its own.
SIGNOFF_RUN_ARGS ?= --release
SIGNOFF_FREE_GB := 40
RELEASE_DIR := $(BUILD)/release
PEAK_RSS = /usr/bin/time -a -o $(RELEASE_DIR)/peak_rss.txt -f "$(1) %M kB %e s"

.PHONY: release-space release-side release-figures

release-space:
	@mkdir -p $(RELEASE_DIR)
	@free=$$(df -P -k $(RELEASE_DIR)/ | awk 'NR == 2 { printf "%d", $$4 / 1048576 }'); \
	  echo "free disk space $$free GB, $(SIGNOFF_FREE_GB) GB needed"; \
	  [ $$free -ge $(SIGNOFF_FREE_GB) ] || { echo "FAIL: too little free disk space for a release run"; exit 1; }
	date +%s > $(RELEASE_DIR)/start
	rm -f $(RELEASE_DIR)/peak_rss.txt

signoff: release-space final eco lp-final lp-eco
	status=0; \
	( while true; do echo "$$(date +%s) $$(free -m | awk '/^Mem:/ { print $$3 }') $$(du -sm $(RELEASE_DIR)/.. | cut -f1)"; \
	    sleep 60; done ) > $(RELEASE_DIR)/resources.log 2>&1 & monitor=$$!; \
	( nice -n 10 $(MAKE) --no-print-directory release-side > $(RELEASE_DIR)/side.log 2>&1; echo $$? > $(RELEASE_DIR)/side.status ) & \
	side=$$!; \
	$(call PEAK_RSS,$(SIGNOFF_CONFIG)) signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_RUN_ARGS) -j $(SIGNOFF_CORES) --out $(SIGNOFF_OUT)/full || status=1; \
	$(call PEAK_RSS,$(ECO_SIGNOFF_CONFIG)) signoff run $(ECO_SIGNOFF_CONFIG) $(SIGNOFF_RUN_ARGS) -j $(SIGNOFF_CORES) --out $(SIGNOFF_OUT)/eco || status=1; \
	$(call PEAK_RSS,$(LP_SIGNOFF_CONFIG)) signoff run $(LP_SIGNOFF_CONFIG) $(SIGNOFF_RUN_ARGS) -j $(SIGNOFF_CORES) --out $(LP_SIGNOFF_OUT)/full || status=1; \
	$(call PEAK_RSS,$(LP_ECO_SIGNOFF_CONFIG)) signoff run $(LP_ECO_SIGNOFF_CONFIG) $(SIGNOFF_RUN_ARGS) -j $(SIGNOFF_CORES) --out $(LP_ECO_SIGNOFF_OUT)/full || status=1; \
	wait $$side; cat $(RELEASE_DIR)/side.log; [ "$$(cat $(RELEASE_DIR)/side.status)" = 0 ] || status=1; \
	$(MAKE) --no-print-directory handoff-check handoff-arcs || status=1; \
	$(MAKE) --no-print-directory lp-eco-power || status=1; \
	kill $$monitor; \
	$(MAKE) --no-print-directory release-figures || status=1; \
	exit $$status

# The project's checks on the four layouts and the hand-off views, beside the
# sign-off runs.
release-side:
	status=0; \
	$(MAKE) --no-print-directory -j 2 handoff || status=1; \
	$(MAKE) --no-print-directory checks SCAN_STAGE=6_final || status=1; \
	$(MAKE) --no-print-directory crossing-checks || status=1; \
	$(MAKE) --no-print-directory eco-checks eco-eqcheck || status=1; \
	$(MAKE) --no-print-directory lp-checks || status=1; \
	$(MAKE) --no-print-directory lp-eco-checks lp-eco-eqcheck || status=1; \
	exit $$status

release-figures:
	date +%s > $(RELEASE_DIR)/end
	@test -s $(RELEASE_DIR)/resources.log && test -s $(RELEASE_DIR)/peak_rss.txt \
	  || { echo "FAIL: no resource figures in $(RELEASE_DIR)"; exit 1; }
	@awk -v start=$$(cat $(RELEASE_DIR)/start) -v end=$$(cat $(RELEASE_DIR)/end) \
	  '{ if ($$2 > memory) memory = $$2; if ($$3 > disk) disk = $$3 } \
	   END { printf "release run %.2f h, peak memory in use %.1f GB, build folder up to %.1f GB\n", \
	         (end - start) / 3600, memory / 1024, disk / 1024 }' $(RELEASE_DIR)/resources.log \
	  | tee $(RELEASE_DIR)/figures.txt
	@awk '{ printf "sign-off run %s: largest process %.1f GB, %.0f min\n", $$1, $$2 / 1048576, $$4 / 60 }' \
	  $(RELEASE_DIR)/peak_rss.txt | tee -a $(RELEASE_DIR)/figures.txt

# KIT'S EXTRA DRC RULES
# The drc check alone on each revision, from a copy of its configuration that
# differs only in the [decks] setting. The extra rules run on one core and take
# over an hour at this size, so the release run leaves them out.
DRC_EXTRA_DIR := $(BUILD)/drc_extra

drc-extra: final eco
	mkdir -p $(DRC_EXTRA_DIR)
	status=0; \
	for config in $(SIGNOFF_CONFIG) $(ECO_SIGNOFF_CONFIG); do \
	  name=$$(basename $$config .toml); \
	  sed 's/^extra_rules = false$$/extra_rules = true/' $$config > $(DRC_EXTRA_DIR)/$$name.toml; \
	  grep -q '^extra_rules = true$$' $(DRC_EXTRA_DIR)/$$name.toml || { echo "FAIL: no [decks] setting in $$config"; exit 1; }; \
	  signoff run $(DRC_EXTRA_DIR)/$$name.toml --only drc -j 3 --out $(SIGNOFF_OUT)/drc_extra_$$name || status=1; \
	done; \
	exit $$status

signoff-record: final eco lp-final lp-eco
	signoff run $(SIGNOFF_CONFIG) --record -j $(SIGNOFF_CORES) --out $(SIGNOFF_OUT)/record
	signoff run $(ECO_SIGNOFF_CONFIG) --record -j $(SIGNOFF_CORES) --out $(SIGNOFF_OUT)/record_eco
	signoff run $(LP_SIGNOFF_CONFIG) --record -j $(SIGNOFF_CORES) --out $(LP_SIGNOFF_OUT)/record
	signoff run $(LP_ECO_SIGNOFF_CONFIG) --record -j $(SIGNOFF_CORES) --out $(LP_ECO_SIGNOFF_OUT)/record

clean:
	rm -rf build/*
