FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
ROOT_DIR := $(abspath $(FLOW_DIR)/..)

include $(ROOT_DIR)/tools/tools.mk

BUILD := build
BUILD_ROOT := $(or $(realpath $(ROOT_DIR)/build),$(ROOT_DIR)/build)

# Sign-off runs write below SIGNOFF_OUT, the derivative's below LP_SIGNOFF_OUT
# and its B stepping's below LP_ECO_SIGNOFF_OUT. They are set here, ahead of the
# includes whose rules are made as they are read (the hand-off checks name the
# base's and the ECO revision's runs); the derivative's variant moves
# SIGNOFF_OUT to LP_SIGNOFF_OUT in the Makefile.
SIGNOFF_OUT := $(BUILD)/signoff
LP_SIGNOFF_OUT := $(BUILD)/signoff/lp
LP_ECO_SIGNOFF_OUT := $(BUILD)/signoff/lp_eco

# FLOW VARIANT
# base, the default, is the block as released. lp is the low-power derivative
# (sign-off configuration sumbawa_rect_lp): its RTL from design_lp.json, its
# own build folder build/lp/flow, the flow platform's standard-cell Liberty,
# which sign-off reads, and the layout settings of flow/lp/config.mk, which
# include the base's. Its stage results depend on the base's settings and on
# everything in flow/lp/, which the base's settings wildcard leaves out.
# The variant reaches this make's own recursive calls and the flow scripts,
# where it names the results folder, through the environment only, never as
# a command-line variable, so that the ECO's call of the flow scripts keeps
# its own variant.
FLOW_VARIANT ?= base
MAKEOVERRIDES := $(filter-out FLOW_VARIANT=%,$(MAKEOVERRIDES))
ifeq ($(FLOW_VARIANT),base)
DESIGN_JSON := $(ROOT_DIR)/design.json
FLOW_CONFIG := $(FLOW_DIR)/config.mk
VARIANT_BUILD := flow
STDCELL_LIB_DIR = $(KIT_REF)/sg13g2_stdcell/lib
VARIANT_INPUTS :=
VARIANT_SETTINGS :=
else ifeq ($(FLOW_VARIANT),lp)
DESIGN_JSON := $(ROOT_DIR)/design_lp.json
FLOW_CONFIG := $(FLOW_DIR)/lp/config.mk
VARIANT_BUILD := lp/flow
STDCELL_LIB_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2/lib
VARIANT_INPUTS := $(DESIGN_JSON)
VARIANT_SETTINGS := $(wildcard $(FLOW_DIR)/lp/*)
export FLOW_VARIANT
else
$(error FLOW_VARIANT is base or lp, not $(FLOW_VARIANT))
endif

# DESIGN
DESIGN_TOP := sumbawa_rect
DESIGN_FILES ?= $(if $(wildcard $(DESIGN_JSON)),$(addprefix $(ROOT_DIR)/,$(shell \
  python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))')))
DESIGN_PARAMETERS ?=
DESIGN_RESETS := rst_n presetn
FLOW_SDC ?= $(ROOT_DIR)/constraints/func.sdc
SYNTH_SDC ?= $(FLOW_SDC)
SDC_HELPER_DIR := /opt/signoff

# DERIVATIVE'S RTL
# Each module that the derivative changes is the base's file with its patch
# rtl/lp/NAME.patch applied, written to build/lp/rtl, where design_lp.json
# lists it. The patch applies without fuzz, so a base edit within its three
# lines of context stops make, and a base edit elsewhere is carried over.
LP_RTL_DIR := $(ROOT_DIR)/build/lp/rtl
LP_PATCHES := $(sort $(wildcard $(ROOT_DIR)/rtl/lp/*.patch))
LP_RTL_FILES := $(patsubst $(ROOT_DIR)/rtl/lp/%.patch,$(LP_RTL_DIR)/%.sv,$(LP_PATCHES))

PATCHED_RTL_FILES := $(LP_RTL_FILES)

.PHONY: lp-rtl lp-rtl-check lp-patches

lp-rtl: $(LP_RTL_FILES)

# $(1) source file, $(2) patch, $(3) patch's name in messages
define patch_copy
	@mkdir -p $(@D) && rm -f $@ $@.md5 $@.base.md5
	@patch --fuzz=0 --batch --forward --no-backup-if-mismatch --reject-file=- -o $@.new -i $(2) $(1) \
	  || { rm -f $@.new; echo "FAIL: $(3) does not apply to $(patsubst $(ROOT_DIR)/%,%,$(1))"; exit 1; }
	@chmod 444 $@.new && mv $@.new $@
	@md5sum $(1) > $@.base.md5 && md5sum $@ > $@.md5
endef

$(LP_RTL_DIR)/%.sv: $(ROOT_DIR)/rtl/%.sv $(ROOT_DIR)/rtl/lp/%.patch | lp-rtl-check
	$(call patch_copy,$<,$(word 2,$^),rtl/lp/$*.patch)

# A copy edited by hand is newer than its sources, so make would build it as
# it stands. The check stops make instead, before any copy is written.
lp-rtl-check:
	@for copy in $(PATCHED_RTL_FILES); do \
	  [ ! -e $$copy ] || md5sum --status -c $$copy.md5 2>/dev/null \
	    || { echo "FAIL: $$copy differs from what its patch gave; make lp-patches writes the patch from it"; exit 1; }; \
	done

# The patches are written again from the copies that differ from what they
# gave, each keeping its first line, which says what the change is for. A
# base file that changed since its copy was written stops this, because the
# new patch would take that change out of the derivative.
lp-patches:
	@for patch in $(LP_PATCHES); do \
	  name=$$(basename $$patch .patch); copy=$(LP_RTL_DIR)/$$name.sv; \
	  test -f $$copy.md5 || { echo "FAIL: no $$copy; make lp-rtl writes it"; exit 1; }; \
	  md5sum --status -c $$copy.md5 2>/dev/null && continue; \
	  md5sum --status -c $$copy.base.md5 \
	    || { echo "FAIL: rtl/$$name.sv changed since $$copy was written; carry the edit over by hand"; exit 1; }; \
	  { head -1 $$patch; echo; } > $$patch.new; \
	  diff -u --label a/rtl/$$name.sv --label b/rtl/$$name.sv $(ROOT_DIR)/rtl/$$name.sv $$copy >> $$patch.new; \
	  [ $$? -eq 1 ] || { rm -f $$patch.new; echo "FAIL: $$copy equals rtl/$$name.sv or cannot be read"; exit 1; }; \
	  mv $$patch.new $$patch; \
	  md5sum $$copy > $$copy.md5; \
	  echo "wrote rtl/lp/$$name.patch"; \
	done

# Each design file list must name, for every module, the copy that carries
# its variant's patch: the derivative's copy where rtl/lp has a patch.
base_modules := $(notdir $(basename $(filter rtl/%,$(shell \
  python3 -c 'import json; print(" ".join(json.load(open("$(ROOT_DIR)/design.json"))["files"]))'))))
has_patch = $(wildcard $(ROOT_DIR)/rtl/$(1)/$(2).patch)
expected_file = $(if $(and $(filter lp,$(FLOW_VARIANT)),$(call has_patch,lp,$(1))),$(LP_RTL_DIR)/$(1).sv,$(ROOT_DIR)/rtl/$(1).sv)
EXPECTED_FILES := $(foreach module,$(base_modules),$(call expected_file,$(module)))
ifneq ($(EXPECTED_FILES),$(DESIGN_FILES))
$(error $(notdir $(DESIGN_JSON)) does not name the copies that the patches make: $(filter-out $(DESIGN_FILES),$(EXPECTED_FILES)))
endif

# Every target that reads the RTL outside synthesis gets the copies made first.
VARIANT_RTL_FILES := $(filter $(ROOT_DIR)/build/%,$(DESIGN_FILES))
eqcheck fourstate-check snapshot-check signoff-function signoff-early: $(VARIANT_RTL_FILES)

# The build folder is a link; tools that refuse links get its real path.
# It is set, not defaulted, so that the FLOW_BUILD that a make exports to its
# recipes cannot stand for that of another variant in a
# recursive call (make lp-final, make ci).
FLOW_BUILD := $(BUILD_ROOT)/$(VARIANT_BUILD)
FLOW_THREADS := 4
EQCHECK_BUDGET_S := 600

# LIBRARIES
# Slow corner first, SRAM views last, so the standard cells set the units.
# The standard cells come from STDCELL_LIB_DIR of the variant, the SRAM views
# from the kit in both variants.
KIT_REF := $(PDK_ROOT)/ihp-sg13g2/libs.ref
SRAM_NAMES := RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist
export SRAM_LEFS := $(foreach name,$(SRAM_NAMES),$(KIT_REF)/sg13g2_sram/lef/$(name).lef)
export SRAM_GDS := $(foreach name,$(SRAM_NAMES),$(KIT_REF)/sg13g2_sram/gds/$(name).gds)
export SLOW_LIBS := $(STDCELL_LIB_DIR)/sg13g2_stdcell_slow_1p08V_125C.lib \
                    $(foreach name,$(SRAM_NAMES),$(KIT_REF)/sg13g2_sram/lib/$(name)_slow_1p08V_125C.lib)
export FAST_LIBS := $(STDCELL_LIB_DIR)/sg13g2_stdcell_fast_1p32V_m40C.lib \
                    $(foreach name,$(SRAM_NAMES),$(KIT_REF)/sg13g2_sram/lib/$(name)_fast_1p32V_m55C.lib)
SYNTH_LIBS := $(SLOW_LIBS)
SYNTH_LEFS := $(KIT_REF)/sg13g2_stdcell/lef/sg13g2_tech.lef $(KIT_REF)/sg13g2_stdcell/lef/sg13g2_stdcell.lef $(SRAM_LEFS)

# Flops are mapped to the one kind that has a scan twin with the same pins.
SYNTH_DONT_USE := sg13g2_dfrbp_1 sg13g2_dfrbp_2 sg13g2_dfrbpq_2 sg13g2_sdf* sg13g2_dll* sg13g2_dlh* \
                  sg13g2_lgcp_1 sg13g2_sighold sg13g2_ebufn* sg13g2_dlygate*

# FOLDERS
SYNTH_DIR := $(FLOW_BUILD)/synth
NETLIST := $(SYNTH_DIR)/$(DESIGN_TOP).v
ORFS_WORK := $(FLOW_BUILD)/orfs
RESULTS := $(ORFS_WORK)/results/ihp-sg13g2/$(DESIGN_TOP)/$(FLOW_VARIANT)
LOGS := $(ORFS_WORK)/logs/ihp-sg13g2/$(DESIGN_TOP)/$(FLOW_VARIANT)
REPORTS := $(ORFS_WORK)/reports/ihp-sg13g2/$(DESIGN_TOP)/$(FLOW_VARIANT)
CHECKS := $(FLOW_BUILD)/checks

export FLOW_DIR FLOW_BUILD FLOW_SDC NETLIST
export NUM_CORES := $(FLOW_THREADS)

# The layout times the shift paths too, so its runs leave the test controls
# free in the constraints. Sign-off runs keep their own setting.
LAYOUT_ENV := TEST_CONTROLS=free

ORFS := $(LAYOUT_ENV) $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(FLOW_CONFIG) \
        WORK_HOME=$(ORFS_WORK) -o $(RESULTS)/1_2_yosys.v -o $(RESULTS)/1_2_yosys.sdc

.PHONY: synth outline floorplan place cts route final eqcheck early-def flow-checks clean-flow

# SYNTHESIS
synth: $(NETLIST)

$(NETLIST): $(DESIGN_FILES) $(SYNTH_SDC) $(ROOT_DIR)/tools/synth.tcl $(VARIANT_INPUTS)
	mkdir -p $(SYNTH_DIR)
	$(call synth_command,$(SYNTH_DIR))

# OUTLINE
# Core size from the synthesized area with every flop counted as a scan flop.
outline: $(FLOW_BUILD)/outline.mk

$(FLOW_BUILD)/outline.mk: $(NETLIST) $(FLOW_DIR)/outline.tcl $(FLOW_DIR)/stack.tcl
	OUTLINE_FILE=$@ $(call layout_command,$(FLOW_DIR)/outline.tcl) > $(FLOW_BUILD)/outline.log 2>&1 \
	  || { tail -20 $(FLOW_BUILD)/outline.log; exit 1; }
	cat $@

# LAYOUT STAGES
# make is told that the netlist and constraints in the results folder are
# current, so it cannot see them change. A new netlist, constraint file,
# outline or flow setting clears the stage results instead.
HANDOFF_SCRIPTS := $(FLOW_DIR)/timing_view.tcl $(FLOW_DIR)/abstract_view.tcl $(wildcard $(FLOW_DIR)/handoff_*.tcl)
FLOW_SETTINGS := $(filter-out $(HANDOFF_SCRIPTS),$(wildcard $(FLOW_DIR)/*.tcl $(FLOW_DIR)/config.mk)) $(LAYOUT_HOOKS) \
                 $(VARIANT_SETTINGS)

$(RESULTS)/1_2_yosys.v: $(NETLIST) $(FLOW_SDC) $(FLOW_BUILD)/outline.mk $(FLOW_SETTINGS)
	rm -rf $(RESULTS) $(LOGS) $(REPORTS) $(ORFS_WORK)/objects
	mkdir -p $(RESULTS)
	cp $(NETLIST) $@

$(RESULTS)/1_2_yosys.sdc: $(RESULTS)/1_2_yosys.v
	cp $(FLOW_SDC) $@

floorplan: $(RESULTS)/1_2_yosys.v $(RESULTS)/1_2_yosys.sdc $(FLOW_BUILD)/outline.mk
	$(ORFS) floorplan

place: floorplan
	$(ORFS) place
	$(run_placed_checks)

cts: place
	$(ORFS) cts

route: cts
	$(ORFS) route

final: route
	$(ORFS) finish

# The final files are built by make final only where they are missing, so the
# hand-off views, the ECO and the picture read a finished layout as it stands.
$(addprefix $(RESULTS)/6_final.,odb def gds v spef) &:
	$(MAKE) --no-print-directory final

# CHECKS AFTER PLACEMENT
# Supplies, endpoints and constraint names on the placed database, then the
# floorplan and scan targets on its DEF. Any failure stops make.
define write_placed_def
	mkdir -p $(CHECKS)
	DB_FILE=$(RESULTS)/3_place.odb DEF_FILE=$(FLOW_BUILD)/placed.def \
	  $(call layout_command,$(FLOW_DIR)/write_def.tcl) > $(CHECKS)/write_def.log 2>&1 \
	  || { tail -20 $(CHECKS)/write_def.log; exit 1; }
endef

define run_placed_checks
	$(write_placed_def)
	$(LAYOUT_ENV) PLACED_DB=$(RESULTS)/3_place.odb $(call layout_command,$(FLOW_DIR)/placed_checks.tcl) \
	  > $(CHECKS)/placed_checks.log 2>&1; status=$$?; grep -E '^(PASS|FAIL)' $(CHECKS)/placed_checks.log; \
	  [ $$status -eq 0 ] || { tail -5 $(CHECKS)/placed_checks.log; exit 1; }
	FLOORPLAN_DEF_FILE=$(FLOW_BUILD)/placed.def $(call layout_command,$(ROOT_DIR)/scripts/check_floorplan.tcl) \
	  > $(CHECKS)/check_floorplan.log 2>&1; status=$$?; grep -E '^(PASS|FAIL)' $(CHECKS)/check_floorplan.log; \
	  [ $$status -eq 0 ] || { tail -5 $(CHECKS)/check_floorplan.log; exit 1; }
endef

flow-checks: $(RESULTS)/3_place.odb
	$(run_placed_checks)

# DEF of the placed design, for the early sign-off run.
early-def: $(FLOW_BUILD)/placed.def

$(FLOW_BUILD)/placed.def: $(RESULTS)/3_place.odb
	$(write_placed_def)

# EQUIVALENCE
# The placed netlist, scan chains stitched, against the RTL, by way of the
# synthesized netlist.
eqcheck: $(RESULTS)/3_place.odb
	mkdir -p $(FLOW_BUILD)/equivalence
	DB_FILE=$(RESULTS)/1_synth.odb NETLIST_FILE=$(FLOW_BUILD)/equivalence/synthesized.v \
	  $(call layout_command,$(FLOW_DIR)/write_netlist.tcl) > $(FLOW_BUILD)/equivalence/write_netlist.log 2>&1 \
	  || { tail -20 $(FLOW_BUILD)/equivalence/write_netlist.log; exit 1; }
	DB_FILE=$< NETLIST_FILE=$(FLOW_BUILD)/equivalence/placed.v \
	  $(call layout_command,$(FLOW_DIR)/write_netlist.tcl) >> $(FLOW_BUILD)/equivalence/write_netlist.log 2>&1 \
	  || { tail -20 $(FLOW_BUILD)/equivalence/write_netlist.log; exit 1; }
	$(call eqcheck_command,$(FLOW_BUILD)/equivalence/run,$(FLOW_BUILD)/equivalence/synthesized.v,$(FLOW_BUILD)/equivalence/placed.v)

clean-flow:
	rm -rf $(FLOW_BUILD)
