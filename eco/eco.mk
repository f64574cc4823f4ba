# ECO REVISION
# The base's routed database is repaired for the ECO limits into a flow
# variant of its own. The base's results stay as built.
ECO_DIR := $(ROOT_DIR)/eco
ECO_PATCHES := $(sort $(wildcard $(ECO_DIR)/*.patch))
ECO_SOURCE := $(ROOT_DIR)/build/eco/source
ECO_SDC := $(ECO_SOURCE)/constraints/func.sdc
ECO_SHIFT_SDC := $(ECO_SOURCE)/constraints/shift.sdc
ECO_BUILD := $(FLOW_BUILD)/eco
ECO_SLEW_LIMIT := 1.0
ECO_HOLD_WINDOW := 0.03

# The base's ECO revision is the flow variant eco. Under FLOW_VARIANT=lp the
# same rules make the derivative's B stepping, the flow variant lp_eco, in
# the derivative's build folder.
ifeq ($(FLOW_VARIANT),lp)
ECO_VARIANT := lp_eco
ECO_SIGNOFF_CONFIG := signoff/sumbawa_rect_lp_eco.toml
else
ECO_VARIANT := eco
ECO_SIGNOFF_CONFIG := signoff/sumbawa_rect_eco.toml
endif
ECO_RESULTS := $(ORFS_WORK)/results/ihp-sg13g2/$(DESIGN_TOP)/$(ECO_VARIANT)
ECO_LOGS := $(ORFS_WORK)/logs/ihp-sg13g2/$(DESIGN_TOP)/$(ECO_VARIANT)
ECO_REPORTS := $(ORFS_WORK)/reports/ihp-sg13g2/$(DESIGN_TOP)/$(ECO_VARIANT)

.PHONY: eco eco-source eco-measure-base eco-measure eco-repair eco-finish eco-eqcheck eco-checks

eco: $(ECO_RESULTS)/6_final.gds $(ECO_BUILD)/measure_eco/summary.txt

# SOURCES
# The patches change copies of the project's constraints. A patch that does
# not apply stops make.
eco-source: $(ECO_SOURCE)/applied

$(ECO_SOURCE)/applied: $(ECO_PATCHES) $(wildcard $(ROOT_DIR)/constraints/*.sdc)
	rm -rf $(ECO_SOURCE)
	mkdir -p $(ECO_SOURCE)
	cp -r $(ROOT_DIR)/constraints $(ECO_SOURCE)/
	@test -n "$(ECO_PATCHES)" || { echo "FAIL: no patch in $(ECO_DIR)"; exit 1; }
	for patch in $(ECO_PATCHES); do \
	  patch -p1 -d $(ECO_SOURCE) --forward --no-backup-if-mismatch --reject-file=- < $$patch \
	    || { echo "FAIL: $$patch does not apply"; exit 1; }; \
	done
	grep -q '^set_clock_uncertainty -hold 0.06 ' $(ECO_SDC) && grep -q '^set_max_transition 1.0 ' $(ECO_SDC) \
	  || { echo "FAIL: $(ECO_SDC) lacks the ECO limits"; exit 1; }
	touch $@

# MEASUREMENT
# One corner and one mode a session, with the standard-cell Liberty files of
# the flow variant. Slow and fast read the layout's
# extraction with capacitance scaled by 1.12 and 0.88, as sign-off times them.
ECO_CORNERS := slow:slow_1p08V_125C:slow_1p08V_125C:1.12 typ:typ_1p20V_25C:typ_1p20V_25C:1 fast:fast_1p32V_m40C:fast_1p32V_m55C:0.88

# $(1) results folder, $(2) output folder, $(3) corner name, $(4) cell corner, $(5) SRAM corner, $(6) scale
define eco_measure_corner
	sed 's/^\*C_UNIT 1 PF$$/*C_UNIT $(6) PF/' $(1)/6_final.spef > $(2)/$(3).spef
	grep -q '^\*C_UNIT $(6) PF$$' $(2)/$(3).spef || { echo "FAIL: no capacitance unit in $(1)/6_final.spef"; exit 1; }
	for mode in func shift; do \
	  MEASURE_LIBS='$(STDCELL_LIB_DIR)/sg13g2_stdcell_$(4).lib $(foreach name,$(SRAM_NAMES),$(KIT_REF)/sg13g2_sram/lib/$(name)_$(5).lib)' \
	  MEASURE_DB=$(1)/6_final.odb MEASURE_SDC=$(ECO_SOURCE)/constraints/$$mode.sdc MEASURE_SPEF=$(2)/$(3).spef \
	  MEASURE_REPORT=$(2)/$${mode}_$(3).rpt MEASURE_CORNER=$(3) MEASURE_SLEW_LIMIT=$(ECO_SLEW_LIMIT) \
	  MEASURE_HOLD_WINDOW=$(ECO_HOLD_WINDOW) TEST_CONTROLS=held \
	  $(call layout_command,$(ECO_DIR)/measure.tcl) > $(2)/$${mode}_$(3).log 2>&1 \
	  || { tail -20 $(2)/$${mode}_$(3).log; exit 1; }; \
	  grep -q '^hold_class register ' $(2)/$${mode}_$(3).rpt || { echo "FAIL: incomplete $(2)/$${mode}_$(3).rpt"; exit 1; }; \
	done

endef

# $(1) results folder, $(2) output folder, $(3) options of the table: the
# repaired layout's measurement gets --require-met, which fails on any
# negative setup or hold slack or net over the slew limit.
define eco_measure
	rm -rf $(2) && mkdir -p $(2)
	$(foreach corner,$(ECO_CORNERS),$(call eco_measure_corner,$(1),$(2),$(word 1,$(subst :, ,$(corner))),$(word 2,$(subst :, ,$(corner))),$(word 3,$(subst :, ,$(corner))),$(word 4,$(subst :, ,$(corner)))))
	$(PYTHON) $(ECO_DIR)/measure_table.py $(2) $(3) > $(2)/table.txt || { cat $(2)/table.txt; exit 1; }
	mv $(2)/table.txt $(2)/summary.txt
	cat $(2)/summary.txt
endef

eco-measure-base: $(ECO_BUILD)/measure_base/summary.txt
eco-measure: $(ECO_BUILD)/measure_eco/summary.txt

$(ECO_BUILD)/measure_base/summary.txt: $(RESULTS)/6_final.odb $(RESULTS)/6_final.spef $(ECO_SOURCE)/applied $(ECO_DIR)/measure.tcl $(ECO_DIR)/measure_table.py
	$(call eco_measure,$(RESULTS),$(@D))

$(ECO_BUILD)/measure_eco/summary.txt: $(ECO_RESULTS)/6_final.gds $(ECO_DIR)/measure.tcl $(ECO_DIR)/measure_table.py
	$(call eco_measure,$(ECO_RESULTS),$(@D),--require-met)

# REPAIR
# The repair reads the start layout's final database, and the scaled
# extraction that its measurement wrote, both corners at once. It writes the
# filled database of its own flow variant.
ECO_SLEW_MARGIN := 10
ECO_HOLD_MARGIN := 0.03

ifeq ($(ECO_VARIANT),lp_eco)
# The B stepping is a metal and placement change of the derivative's masks as
# released, so the repair starts only from that layout's final DEF. Its
# repair times both modes.
ECO_START_DEF_MD5 := 52e13b48b0000edf2f6cc3348b75ed35
ECO_SCRIPTS := $(ECO_DIR)/repair_modes.tcl $(ECO_DIR)/eco.mk $(TOOLS_DIR)/tools.mk

$(ECO_RESULTS)/6_1_fill.odb: $(RESULTS)/6_final.odb $(RESULTS)/6_final.def $(ECO_SOURCE)/applied $(ECO_SCRIPTS) \
                             $(ECO_BUILD)/measure_base/summary.txt
	@md5=$$(md5sum < $(RESULTS)/6_final.def | cut -d' ' -f1); [ "$$md5" = "$(ECO_START_DEF_MD5)" ] \
	  || { echo "FAIL: $(RESULTS)/6_final.def has md5 $$md5, not $(ECO_START_DEF_MD5)"; exit 1; }
	rm -rf $(ECO_RESULTS) $(ECO_LOGS) $(ECO_REPORTS) $(ECO_BUILD)/repair
	mkdir -p $(ECO_RESULTS) $(ECO_LOGS) $(ECO_REPORTS) $(ECO_BUILD)/repair
	ECO_SLOW_LIBS='$(SLOW_LIBS)' ECO_FAST_LIBS='$(FAST_LIBS)' ECO_START_DB=$(RESULTS)/6_final.odb \
	  ECO_FUNC_SDC=$(ECO_SDC) ECO_SHIFT_SDC=$(ECO_SHIFT_SDC) PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2 \
	  ECO_SLOW_SPEF=$(ECO_BUILD)/measure_base/slow.spef ECO_FAST_SPEF=$(ECO_BUILD)/measure_base/fast.spef \
	  ECO_SLEW_MARGIN=$(ECO_SLEW_MARGIN) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) ECO_HOLD_ARGS='$(ECO_HOLD_REPAIR_ARGS)' \
	  ECO_ROUTE_ARGS='-droute_end_iter 64 -verbose 1 -output_drc $(ECO_REPORTS)/route_drc.rpt' \
	  ECO_FILL_CELLS='sg13g2_fill_1 sg13g2_fill_2' ECO_REPORT=$(ECO_BUILD)/repair/figures.txt \
	  ECO_OUT_DB=$(ECO_BUILD)/repair/6_1_fill.odb ECO_OUT_SDC=$(ECO_BUILD)/repair/6_1_fill.sdc \
	  $(call layout_command,$(ECO_DIR)/repair_modes.tcl) > $(ECO_LOGS)/eco_repair.log 2>&1 \
	  || { tail -30 $(ECO_LOGS)/eco_repair.log; exit 1; }
	cat $(ECO_BUILD)/repair/figures.txt
	cp $(ECO_BUILD)/repair/6_1_fill.sdc $(ECO_RESULTS)/6_1_fill.sdc
	cp $(ECO_BUILD)/repair/6_1_fill.sdc $(ECO_RESULTS)/5_route.sdc
	cp $(ECO_BUILD)/repair/6_1_fill.odb $@
else
ECO_SCRIPTS := $(ECO_DIR)/eco.tcl $(ECO_DIR)/eco.mk $(TOOLS_DIR)/tools.mk

$(ECO_RESULTS)/6_1_fill.odb: $(RESULTS)/6_final.odb $(ECO_SOURCE)/applied $(ECO_SCRIPTS) \
                             $(ECO_BUILD)/measure_base/summary.txt
	rm -rf $(ECO_RESULTS) $(ECO_LOGS) $(ECO_REPORTS) $(ECO_BUILD)/repair
	mkdir -p $(ECO_RESULTS) $(ECO_LOGS) $(ECO_REPORTS) $(ECO_BUILD)/repair
	ECO_SLOW_LIBS='$(SLOW_LIBS)' ECO_FAST_LIBS='$(FAST_LIBS)' ECO_BASE_DB=$(RESULTS)/6_final.odb \
	  ECO_SDC=$(ECO_SDC) TEST_CONTROLS=free PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2 \
	  ECO_SLOW_SPEF=$(ECO_BUILD)/measure_base/slow.spef ECO_FAST_SPEF=$(ECO_BUILD)/measure_base/fast.spef \
	  ECO_SLEW_MARGIN=$(ECO_SLEW_MARGIN) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) ECO_HOLD_ARGS='$(ECO_HOLD_REPAIR_ARGS)' \
	  ECO_ROUTE_ARGS='-droute_end_iter 64 -verbose 1 -output_drc $(ECO_REPORTS)/route_drc.rpt' \
	  ECO_FILL_CELLS='sg13g2_fill_1 sg13g2_fill_2' ECO_REPORT=$(ECO_BUILD)/repair/figures.txt \
	  ECO_OUT_DB=$(ECO_BUILD)/repair/6_1_fill.odb ECO_OUT_SDC=$(ECO_BUILD)/repair/6_1_fill.sdc \
	  $(call layout_command,$(ECO_DIR)/eco.tcl) > $(ECO_LOGS)/eco_repair.log 2>&1 \
	  || { tail -30 $(ECO_LOGS)/eco_repair.log; exit 1; }
	cat $(ECO_BUILD)/repair/figures.txt
	cp $(ECO_BUILD)/repair/6_1_fill.sdc $(ECO_RESULTS)/6_1_fill.sdc
	cp $(ECO_BUILD)/repair/6_1_fill.sdc $(ECO_RESULTS)/5_route.sdc
	cp $(ECO_BUILD)/repair/6_1_fill.odb $@
endif

eco-repair: $(ECO_RESULTS)/6_1_fill.odb

# FINAL VIEWS
# The flow's own finishing steps write the final database, DEF, netlist,
# extraction and the merged GDS of the variant.
ECO_ORFS := $(LAYOUT_ENV) FLOW_VARIANT=$(ECO_VARIANT) $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
            DESIGN_CONFIG=$(FLOW_CONFIG) WORK_HOME=$(ORFS_WORK)

$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/6_1_fill.odb
	$(ECO_ORFS) do-6_report do-6_final.sdc do-gds
	test -s $(ECO_RESULTS)/6_final.def && test -s $(ECO_RESULTS)/6_final.spef && test -s $@

eco-finish: $(ECO_RESULTS)/6_final.gds

# EQUIVALENCE
# The ECO's netlist against the base's synthesized netlist, which the flow's
# own step proves equal to the RTL.
ECO_EQUIVALENCE := $(ECO_BUILD)/equivalence

eco-eqcheck: $(ECO_RESULTS)/6_final.gds
	rm -rf $(ECO_EQUIVALENCE) && mkdir -p $(ECO_EQUIVALENCE)
	DB_FILE=$(RESULTS)/1_synth.odb NETLIST_FILE=$(ECO_EQUIVALENCE)/synthesized.v \
	  $(call layout_command,$(FLOW_DIR)/write_netlist.tcl) > $(ECO_EQUIVALENCE)/write_netlist.log 2>&1 \
	  || { tail -20 $(ECO_EQUIVALENCE)/write_netlist.log; exit 1; }
	DB_FILE=$(ECO_RESULTS)/6_final.odb NETLIST_FILE=$(ECO_EQUIVALENCE)/eco.v \
	  $(call layout_command,$(FLOW_DIR)/write_netlist.tcl) >> $(ECO_EQUIVALENCE)/write_netlist.log 2>&1 \
	  || { tail -20 $(ECO_EQUIVALENCE)/write_netlist.log; exit 1; }
	$(call eqcheck_command,$(ECO_EQUIVALENCE)/run,$(ECO_EQUIVALENCE)/synthesized.v,$(ECO_EQUIVALENCE)/eco.v)

# PROJECT CHECKS ON THE ECO LAYOUT
# The moved cells are counted by the repair against the start layout's
# standard cells.
ECO_MOVED_LIMIT_PCT := 4

eco-checks: $(ECO_RESULTS)/6_final.gds
	status=0; \
	awk -v limit=$(ECO_MOVED_LIMIT_PCT) '$$2 == "standard_cells" { cells = $$3 } $$2 == "cells_moved" { moved = $$3 } \
	  END { if (cells == "" || moved == "") { print "FAIL: no cell counts in " FILENAME; exit 1 } \
	        bound = int(cells * limit / 100); printf "cells moved %d of %d, bound %d (%d%%)\n", moved, cells, bound, limit; \
	        if (moved > bound) { print "FAIL: too many cells moved"; exit 1 } }' $(ECO_BUILD)/repair/figures.txt || status=1; \
	$(MAKE) --no-print-directory clock-gate-check CLOCK_GATE_DB=$(ECO_RESULTS)/6_final.odb \
	  CLOCK_GATE_DIR=$(CHECK_DIR)/clock_gates_eco || status=1; \
	$(MAKE) --no-print-directory scan-check SCAN_DB=$(ECO_RESULTS)/6_final.odb SCAN_DIR=$(CHECK_DIR)/scan_eco || status=1; \
	$(MAKE) --no-print-directory fourstate-check FOURSTATE_DIR=$(CHECK_DIR)/fourstate_eco || status=1; \
	$(MAKE) --no-print-directory clock-check CLOCK_DB=$(ECO_RESULTS)/6_final.odb CLOCK_SDC=$(ECO_RESULTS)/6_final.sdc \
	  CLOCK_SPEF=$(ECO_RESULTS)/6_final.spef CLOCK_LOG=$(CHECK_DIR)/clock_eco.log || status=1; \
	exit $$status
