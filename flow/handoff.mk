# HAND-OFF VIEWS
# Each revision gets a folder of its own under HANDOFF_DIR: GDS, netlist and
# abstract LEF, and for each corner the SPEF, the Liberty view of the
# functional mode and the SDC of both modes. The views are timed with the
# Liberty files that sign-off reads, the flow platform's.
HANDOFF_DIR := $(ROOT_DIR)/$(BUILD)/handoff
HANDOFF_LIB_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2/lib
HANDOFF_RULES := $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
HANDOFF_MODES := func shift
# standard cell corner : SRAM corner : capacitance scale
HANDOFF_CORNERS := slow_1p08V_125C:slow_1p08V_125C:1.12 typ_1p20V_25C:typ_1p20V_25C:1 fast_1p32V_m40C:fast_1p32V_m55C:0.88
HANDOFF_TOLERANCE_NS := 0.003
HANDOFF_SIGNOFF_DIR := $(ROOT_DIR)/$(SIGNOFF_OUT)
HANDOFF_SIGNOFF_base ?= $(HANDOFF_SIGNOFF_DIR)/full
HANDOFF_SIGNOFF_eco ?= $(HANDOFF_SIGNOFF_DIR)/eco
HANDOFF_SIGNOFF_lp ?= $(ROOT_DIR)/$(LP_SIGNOFF_OUT)/full
HANDOFF_SIGNOFF_lp_eco ?= $(ROOT_DIR)/$(LP_ECO_SIGNOFF_OUT)/full

OPENROAD_SESSION := openroad -exit -no_init -no_splash -threads $(FLOW_THREADS)
handoff_corner_names := $(foreach corner,$(HANDOFF_CORNERS),$(firstword $(subst :, ,$(corner))))
handoff_field = $(word $(2),$(subst :, ,$(filter $(1):%,$(HANDOFF_CORNERS))))
handoff_libs = $(HANDOFF_LIB_DIR)/sg13g2_stdcell_$(1).lib \
               $(foreach name,$(SRAM_NAMES),$(HANDOFF_LIB_DIR)/$(name)_$(call handoff_field,$(1),2).lib)

# Liberty arcs against flat timing, at the corners that bound setup and hold.
HANDOFF_ARC_CORNERS := slow_1p08V_125C fast_1p32V_m40C
HANDOFF_ARC_TOLERANCE_NS := 0.010
HANDOFF_ARC_INPUTS := feat_valid:clk feat_last:clk pt_in[0]:clk isp_l_tvalid:clk apb_sel:pclk
HANDOFF_ARC_OUTPUTS := feat_ready pt_out[0] rect_l_tvalid irq
HANDOFF_ARC_CLOCKS := clk pclk
# The view's timer gives one a22oi gate on the shortest path of feat_valid a
# smaller delay than OpenROAD does, so its hold arc asks 41 ps (slow) and
# 17 ps (fast) more than flat timing. That errs on the safe side at the top.
# The derivative's arc asks 32 and 14 ps more; its path was not traced.
HANDOFF_ARC_KNOWN := feat_valid:hold

.PHONY: handoff handoff-check handoff-arcs

# $(1) revision, $(2) flow results folder, $(3) constraints folder, $(4) closing
# paragraph of the notes
define handoff_revision
handoff_$(1) := $(HANDOFF_DIR)/$(1)
handoff_$(1)_views := $(addprefix $(HANDOFF_DIR)/$(1)/$(DESIGN_TOP),.gds .v .lef \
  $(foreach corner,$(handoff_corner_names),_$(corner).spef _$(corner).lib $(foreach mode,$(HANDOFF_MODES),_$(mode)_$(corner).sdc))) \
  $(HANDOFF_DIR)/$(1)/notes.rst

handoff: handoff-$(1)

.PHONY: handoff-$(1)
handoff-$(1): $$(handoff_$(1)_views)

$(HANDOFF_DIR)/$(1)/$(DESIGN_TOP).gds: $(2)/6_final.gds
	mkdir -p $$(@D)
	cp $$< $$@

# NETLIST AND PARASITICS
# One extraction at the kit's single RC corner. The corners' files differ only
# in their capacitance unit, which carries sign-off's scale.
$(HANDOFF_DIR)/$(1)/$(DESIGN_TOP).v $(HANDOFF_DIR)/$(1)/work/extracted.spef &: $(2)/6_final.def $(FLOW_DIR)/handoff_extract.tcl
	mkdir -p $(HANDOFF_DIR)/$(1)/work
	EXTRACT_DEF=$(2)/6_final.def EXTRACT_RULES=$(HANDOFF_RULES) EXTRACT_NETLIST=$(HANDOFF_DIR)/$(1)/$(DESIGN_TOP).v \
	  EXTRACT_SPEF=$(HANDOFF_DIR)/$(1)/work/extracted.spef \
	  $(OPENROAD_SESSION) $(FLOW_DIR)/handoff_extract.tcl > $(HANDOFF_DIR)/$(1)/work/extract.log 2>&1 \
	  || { tail -20 $(HANDOFF_DIR)/$(1)/work/extract.log; exit 1; }

$(HANDOFF_DIR)/$(1)/$(DESIGN_TOP)_%.spef: $(HANDOFF_DIR)/$(1)/work/extracted.spef
	sed 's/^\*C_UNIT 1 PF$$$$/*C_UNIT $$(call handoff_field,$$*,3) PF/' $$< > $$@
	grep -q '^\*C_UNIT $$(call handoff_field,$$*,3) PF$$$$' $$@ \
	  || { echo "FAIL: no capacitance unit in $$<"; exit 1; }

# ABSTRACT
$(HANDOFF_DIR)/$(1)/$(DESIGN_TOP).lef: $(2)/6_final.odb $(FLOW_DIR)/abstract_view.tcl
	mkdir -p $(HANDOFF_DIR)/$(1)/work
	VIEW_DB=$$< VIEW_FILE=$$@ $$(call layout_command,$(FLOW_DIR)/abstract_view.tcl) \
	  > $(HANDOFF_DIR)/$(1)/work/abstract_view.log 2>&1 \
	  || { tail -20 $(HANDOFF_DIR)/$(1)/work/abstract_view.log; exit 1; }

# LIBERTY
# Functional mode, one corner a session, because a session with several
# corners gives the fast view the slow clock-to-output. The driving cells are
# taken out of the constraints, since the view would count the clock port's
# driver into every arc. The derates are taken out too: every arc of the view
# is nominal, and the chip applies its own derates to it.
$(HANDOFF_DIR)/$(1)/$(DESIGN_TOP)_%.lib: $(2)/6_final.odb $(HANDOFF_DIR)/$(1)/$(DESIGN_TOP)_%.spef \
    $(HANDOFF_DIR)/$(1)/$(DESIGN_TOP)_func_%.sdc $(FLOW_DIR)/timing_view.tcl
	grep -Ev '^\s*(set_driving_cell|set_timing_derate)\b' $(HANDOFF_DIR)/$(1)/$(DESIGN_TOP)_func_$$*.sdc \
	  > $(HANDOFF_DIR)/$(1)/work/view_$$*.sdc
	TEST_CONTROLS=held VIEW_LIBS='$$(call handoff_libs,$$*)' VIEW_DB=$$< VIEW_SPEF=$(HANDOFF_DIR)/$(1)/$(DESIGN_TOP)_$$*.spef \
	  VIEW_SDC=$(HANDOFF_DIR)/$(1)/work/view_$$*.sdc VIEW_LIBRARY=$(DESIGN_TOP)_$$* VIEW_CELL=$(DESIGN_TOP) VIEW_FILE=$$@ \
	  $$(call layout_command,$(FLOW_DIR)/timing_view.tcl) > $(HANDOFF_DIR)/$(1)/work/timing_view_$$*.log 2>&1 \
	  || { tail -20 $(HANDOFF_DIR)/$(1)/work/timing_view_$$*.log; exit 1; }
	grep -q 'cell *( *"\?$(DESIGN_TOP)"\? *)' $$@ || { echo "FAIL: no cell $(DESIGN_TOP) in $$@"; exit 1; }

$$(foreach mode,$(HANDOFF_MODES),$$(eval $$(call handoff_mode,$(1),$(3),$$(mode))))

# NOTES
$(HANDOFF_DIR)/$(1)/notes.rst: $(FLOW_DIR)/handoff_notes.rst $(FLOW_DIR)/handoff_notes.py $(4) \
    $(foreach corner,$(handoff_corner_names),$(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/$(1)/$(DESIGN_TOP)_$(mode)_$(corner).sdc))
	$(PYTHON) $(FLOW_DIR)/handoff_notes.py --template $(FLOW_DIR)/handoff_notes.rst --revision $(1) \
	  --constraints $(patsubst $(ROOT_DIR)/%,%,$(3)) --sdc $(3)/func.sdc --remarks $(4) --output $$@ $(HANDOFF_DIR)/$(1)/work/*_arrivals.tsv

# CHECK
# Each hand-off SDC is read in a fresh session with the hand-off netlist and
# SPEF, and its slack compared with sign-off's on the same layout.
handoff-check: handoff-check-$(1)

.PHONY: handoff-check-$(1)
handoff-check-$(1): $(foreach corner,$(handoff_corner_names),$(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/$(1)/check/$(mode)_$(corner).slacks))
	$(PYTHON) $(FLOW_DIR)/handoff_check.py --signoff $(HANDOFF_SIGNOFF_$(1)) --tolerance $(HANDOFF_TOLERANCE_NS) $$^

# LIBERTY ARCS
# Each view is read beside flat timing of the same netlist, SPEF and view SDC
# in OpenROAD, and its first table points compared.
handoff-arcs: handoff-arcs-$(1)

.PHONY: handoff-arcs-$(1)
handoff-arcs-$(1): $(foreach corner,$(HANDOFF_ARC_CORNERS),$(HANDOFF_DIR)/$(1)/check/arcs_$(corner).txt)

$(HANDOFF_DIR)/$(1)/check/arcs_%.txt: $(HANDOFF_DIR)/$(1)/$(DESIGN_TOP)_%.lib $(HANDOFF_DIR)/$(1)/$(DESIGN_TOP).v \
    $(HANDOFF_DIR)/$(1)/$(DESIGN_TOP)_%.spef $(FLOW_DIR)/handoff_arcs.tcl $(FLOW_DIR)/handoff_design.tcl
	mkdir -p $$(@D)
	TEST_CONTROLS=held HANDOFF_LIBS='$$(call handoff_libs,$$*)' HANDOFF_NETLIST=$(HANDOFF_DIR)/$(1)/$(DESIGN_TOP).v \
	  HANDOFF_TOP=$(DESIGN_TOP) HANDOFF_SPEF=$(HANDOFF_DIR)/$(1)/$(DESIGN_TOP)_$$*.spef \
	  HANDOFF_SDC=$(HANDOFF_DIR)/$(1)/work/view_$$*.sdc HANDOFF_VIEW=$$< ARC_TOLERANCE_NS=$(HANDOFF_ARC_TOLERANCE_NS) \
	  ARC_INPUTS='$(HANDOFF_ARC_INPUTS)' ARC_OUTPUTS='$(HANDOFF_ARC_OUTPUTS)' ARC_CLOCKS='$(HANDOFF_ARC_CLOCKS)' \
	  ARC_KNOWN='$(HANDOFF_ARC_KNOWN)' $(OPENROAD_SESSION) $(FLOW_DIR)/handoff_arcs.tcl > $$(@:.txt=.log) 2>&1 \
	  || { tail -40 $$(@:.txt=.log); exit 1; }
	awk '/^port /{found=1} found' $$(@:.txt=.log) > $$@
	cat $$@
endef

# $(1) revision, $(2) constraints folder, $(3) mode
define handoff_mode
$(HANDOFF_DIR)/$(1)/$(DESIGN_TOP)_$(3)_%.sdc: $(2)/$(3).sdc $(HANDOFF_DIR)/$(1)/$(DESIGN_TOP).v \
    $(HANDOFF_DIR)/$(1)/$(DESIGN_TOP)_%.spef $(FLOW_DIR)/handoff_sdc.tcl $(FLOW_DIR)/handoff_design.tcl
	$(if $(filter func,$(3)),TEST_CONTROLS=held) HANDOFF_LIBS='$$(call handoff_libs,$$*)' \
	  HANDOFF_NETLIST=$(HANDOFF_DIR)/$(1)/$(DESIGN_TOP).v HANDOFF_TOP=$(DESIGN_TOP) \
	  HANDOFF_SPEF=$(HANDOFF_DIR)/$(1)/$(DESIGN_TOP)_$$*.spef HANDOFF_SDC_IN=$(2)/$(3).sdc \
	  HANDOFF_SDC_NAME=$(patsubst $(ROOT_DIR)/%,%,$(2)/$(3).sdc) HANDOFF_SDC_OUT=$$@ HANDOFF_MODE=$(3) HANDOFF_CORNER=$$* \
	  HANDOFF_BUDGETS=$(HANDOFF_DIR)/$(1)/work/$(3)_$$*_budgets.sdc HANDOFF_ARRIVALS=$(HANDOFF_DIR)/$(1)/work/$(3)_$$*_arrivals.tsv \
	  $(OPENROAD_SESSION) $(FLOW_DIR)/handoff_sdc.tcl > $(HANDOFF_DIR)/$(1)/work/sdc_$(3)_$$*.log 2>&1 \
	  || { tail -20 $(HANDOFF_DIR)/$(1)/work/sdc_$(3)_$$*.log; exit 1; }

$(HANDOFF_DIR)/$(1)/check/$(3)_%.slacks: $(HANDOFF_DIR)/$(1)/$(DESIGN_TOP)_$(3)_%.sdc $(HANDOFF_DIR)/$(1)/$(DESIGN_TOP).v \
    $(HANDOFF_DIR)/$(1)/$(DESIGN_TOP)_%.spef $(FLOW_DIR)/handoff_timing.tcl $(FLOW_DIR)/handoff_design.tcl
	mkdir -p $$(@D)
	HANDOFF_LIBS='$$(call handoff_libs,$$*)' HANDOFF_NETLIST=$(HANDOFF_DIR)/$(1)/$(DESIGN_TOP).v HANDOFF_TOP=$(DESIGN_TOP) \
	  HANDOFF_SPEF=$(HANDOFF_DIR)/$(1)/$(DESIGN_TOP)_$$*.spef HANDOFF_SDC=$$< HANDOFF_SLACKS=$$@.tmp \
	  $(OPENROAD_SESSION) $(FLOW_DIR)/handoff_timing.tcl > $$(@:.slacks=.log) 2>&1 \
	  || { tail -20 $$(@:.slacks=.log); exit 1; }
	mv $$@.tmp $$@
endef

$(eval $(call handoff_revision,base,$(RESULTS),$(ROOT_DIR)/constraints,$(FLOW_DIR)/handoff_notes_base.rst))

# The ECO revision needs ECO_RESULTS, with the flow's final files of the ECO
# layout, and ECO_SOURCE, with the patched constraints.
ifneq ($(and $(ECO_RESULTS),$(ECO_SOURCE)),)
$(eval $(call handoff_revision,eco,$(ECO_RESULTS),$(ECO_SOURCE)/constraints,$(FLOW_DIR)/handoff_notes_base.rst))
else
handoff handoff-check handoff-arcs: handoff-no-eco

.PHONY: handoff-no-eco
handoff-no-eco:
	@echo "FAIL: ECO_RESULTS and ECO_SOURCE are not set, so the ECO revision has no views"; exit 1
endif

# LOW-POWER DERIVATIVE AND ITS B STEPPING
# Both are made by the base's make from the derivative's build folder, and an
# lp make refuses them. The derivative's final files are built by make
# lp-final only where they are missing, as the base's are, and the B
# stepping's by make lp-eco. The B stepping's constraints are the ECO
# revision's patched copy.
ifeq ($(FLOW_VARIANT),base)
HANDOFF_LP_RESULTS := $(BUILD_ROOT)/lp/flow/orfs/results/ihp-sg13g2/$(DESIGN_TOP)

$(addprefix $(HANDOFF_LP_RESULTS)/lp/6_final.,odb def gds) &:
	$(MAKE) --no-print-directory lp-final

$(addprefix $(HANDOFF_LP_RESULTS)/lp_eco/6_final.,odb def gds) &:
	$(MAKE) --no-print-directory lp-eco

$(eval $(call handoff_revision,lp,$(HANDOFF_LP_RESULTS)/lp,$(ROOT_DIR)/constraints,$(FLOW_DIR)/handoff_notes_lp.rst))
$(eval $(call handoff_revision,lp_eco,$(HANDOFF_LP_RESULTS)/lp_eco,$(ECO_SOURCE)/constraints,$(FLOW_DIR)/handoff_notes_lp_eco.rst))
endif
