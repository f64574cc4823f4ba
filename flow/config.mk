export DESIGN_NAME = sumbawa_rect
export DESIGN_NICKNAME = sumbawa_rect
export PLATFORM = ihp-sg13g2
export NUM_CORES = 4

# NETLIST AND CONSTRAINTS
export SYNTH_NETLIST_FILES = $(NETLIST)
export VERILOG_FILES = $(NETLIST)
export SDC_FILE = $(FLOW_SDC)

# LIBRARIES
export ADDITIONAL_LEFS = $(SRAM_LEFS)
export ADDITIONAL_GDS = $(SRAM_GDS)
export CORNERS = slow fast
export SLOW_LIB_FILES = $(SLOW_LIBS)
export FAST_LIB_FILES = $(FAST_LIBS)
export LIB_FILES = $(SLOW_LIBS)

# FLOORPLAN
# The outline rule gives DIE_AREA and CORE_AREA from the synthesized area. The
# block keeps the outline of release 1.2, so that it drops into the chip where
# 1.2 sits; the 111 flops that FRAME_COUNT's repair added fill 52.05% of that
# core, where the rule would widen the die by 2.88 um.
include $(FLOW_BUILD)/outline.mk
RELEASED_DIE_AREA = 0 0 3024.96 1905.12
RELEASED_CORE_AREA = 10.08 11.34 3014.88 1893.78
export DIE_AREA = $(RELEASED_DIE_AREA)
export CORE_AREA = $(RELEASED_CORE_AREA)
export MAKE_TRACKS = $(FLOW_DIR)/tracks.tcl
export FASTROUTE_TCL = $(FLOW_DIR)/fastroute.tcl
export MIN_ROUTING_LAYER = Metal1
export MAX_ROUTING_LAYER = Metal5
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_swap.tcl
export IO_CONSTRAINTS = $(FLOW_DIR)/pins.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
# The macro script draws the keep-outs itself: 10 um at pin edges, 20 um elsewhere.
export MACRO_PLACE_HALO = 0 0
export PDN_TCL = $(FLOW_DIR)/pdn.tcl

# PLACEMENT
# Repairs aim a fifth under the slew and capacitance limits, which one long
# net missed by 12 ps at sign-off without a margin.
export SLEW_MARGIN = 20
export CAP_MARGIN = 20
export PLACE_DENSITY = 0.55
# The placer works timing-driven: it sizes and buffers the paths that it
# finds long and keeps those repairs, so the placed database is timed with
# sized cells. The SRAM read data nets are held out of those repairs until
# their capture flops stand at the pins.
export GPL_TIMING_DRIVEN = 1
export PRE_GLOBAL_PLACE_TCL = $(FLOW_DIR)/pre_global_place.tcl
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/global_place.tcl
# First stages of sync_2ff and reset_sync, which must not end a chain.
export SCAN_FIRST_STAGE_NAMES = .meta[ .stages[0]

# CLOCK TREE
# The kit's fanout limit of 8 binds the leaves. The tree builder spends skew
# on timing unless it is bounded, and its arguments replace the cluster
# settings, so they are repeated there.
export CTS_CLUSTER_SIZE = 8
export CTS_CLUSTER_DIAMETER = 50
export CTS_ARGS = -sink_clustering_size $(CTS_CLUSTER_SIZE) -sink_clustering_max_diameter $(CTS_CLUSTER_DIAMETER) \
                  -max_skew 0.15 -apply_ndr half
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/cts.tcl
export HOLD_SLACK_MARGIN = 0.1

# ROUTING AND FILL
# The clock tree is evened out once more on the routed layout.
export POST_DETAIL_ROUTE_TCL = $(ROUTED_CLOCK_HOOK)
# Decap cells break the Metal1 spacing rule next to some cells.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
