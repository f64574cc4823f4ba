# LOW-POWER DERIVATIVE (make FLOW_VARIANT=lp)
# The base's settings, with the derivative's own after them. The netlist,
# constraints, outline and libraries reach both through the variables of
# flow/flow.mk, which picks the derivative's RTL, build folder and Liberty
# files. Hook scripts of the derivative alone belong in this folder: every
# file in it is a setting of the derivative's stage results, and none is one
# of the base's.
include $(FLOW_DIR)/config.mk

# FLOORPLAN
# The derivative drops into the chip where the base sits, so it keeps the
# base's die and core as released, not the outline that its own smaller netlist
# would give.
export DIE_AREA = $(RELEASED_DIE_AREA)
export CORE_AREA = $(RELEASED_CORE_AREA)

# CLOCK TREE
# The 50 um cluster diameter, not the fanout limit of 8, bounds the base's
# leaves at about four sinks, because the timing-driven placer spreads each
# clock net's registers to one per 200 to 250 um2. 100 um lets a leaf take up
# to eight. The slew aim of 150 ps lets an sg13g2_buf_2 drive those eight
# clock pins, where the default aim stops it at four or five.
export CTS_CLUSTER_DIAMETER = 100
export CTS_ARGS = -sink_clustering_size $(CTS_CLUSTER_SIZE) -sink_clustering_max_diameter $(CTS_CLUSTER_DIAMETER) \
                  -max_skew 0.15 -apply_ndr half -max_slew 0.150 \
                  -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
                  -sink_clustering_buffer sg13g2_buf_2 -root_buf sg13g2_buf_16

# CLOCK SKEW STAGE
# After detailed routing and the routed evening-out of the tree, the stage of
# clock_skew.tcl moves the snapshot gate of the settings crossing to a tap of
# its own, and delays the leaves that arrive more than the window before the
# latest register. LP_SKEW_RETAP names each gate and the buffer cell of its
# tap. The stage takes the tap from the tree, as the net that clocks most of
# the other clk gates of the crossing (those on the gate's own net aside),
# and stops on a tie or if there are none.
export POST_DETAIL_ROUTE_TCL = $(FLOW_DIR)/lp/route.tcl
export LP_SKEW_SCRIPT = $(FLOW_DIR)/lp/clock_skew.tcl
export LP_SKEW_RETAP = u_settings_sync.u_clock_gate_snapshot.u_cell sg13g2_buf_4
export LP_SKEW_WINDOW = 0.130
export LP_SKEW_DELAY_CELL = sg13g2_buf_2
