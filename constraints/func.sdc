# CLOCKS

create_clock -name clk -period 8.680 [get_ports clk]
create_clock -name pclk -period 20.0 [get_ports pclk]
set_clock_uncertainty -setup 0.26 [all_clocks]
set_clock_uncertainty -hold 0.04 [all_clocks]

# TEST CONTROLS

# Sign-off and hand-off hold the test controls at their functional values. The flow sets
# TEST_CONTROLS=free, so that the shift paths are timed and get hold repair at the core period.
set test_controls held
if {[info exists ::env(TEST_CONTROLS)]} {
    set test_controls $::env(TEST_CONTROLS)
}
if {$test_controls ni {held free}} {
    error "TEST_CONTROLS must be held or free, not '$test_controls'"
}
if {$test_controls eq "held"} {
    # Functional mode: the reset synchronizers drive the resets, not the reset ports.
    set_case_analysis 0 [get_ports test_mode]
    # Functional mode: every scan flop loads D and every clock gate follows its enable.
    set_case_analysis 0 [get_ports scan_en]
}

# DRIVERS, LOADS AND LIMITS

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]
set_max_transition 1.5 [current_design]
set_max_fanout 8 [current_design]

# DERATES

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# CORE CLOCK INTERFACES

# Port delays count from the mean clock arrival at the registers once the tree is built. The
# flow reads this file again after the tree with ::clock_tree_built set to 1.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

# ISP streams
set_input_delay {*}$core -min 0.0 [get_ports {isp_l_* isp_r_*}]
set_input_delay {*}$core -max 3.5 [get_ports {isp_l_* isp_r_*}]

# pass-through bus
set_input_delay {*}$core -min 0.0 [get_ports pt_in]
set_input_delay {*}$core -max 4.3 [get_ports pt_in]
set_output_delay {*}$core -min 0.0 [get_ports pt_out]
set_output_delay {*}$core -max 4.3 [get_ports pt_out]

# rectified streams
set_output_delay {*}$core -min 0.0 [get_ports {rect_l_* rect_r_*}]
set_output_delay {*}$core -max 3.9 [get_ports {rect_l_* rect_r_*}]

# feature records
set_input_delay {*}$core -min 0.0 [get_ports {feat_data feat_valid feat_last}]
set_input_delay {*}$core -max 3.9 [get_ports {feat_data feat_valid feat_last}]
set_output_delay {*}$core -min 0.0 [get_ports feat_ready]
set_output_delay {*}$core -max 3.9 [get_ports feat_ready]

# APB CLOCK INTERFACES

set apb [at_mean_arrival pclk]

# APB slave and interrupt
set_input_delay {*}$apb -min 0.0 [get_ports {apb_sel apb_enable apb_write apb_addr apb_wdata}]
set_input_delay {*}$apb -max 9.0 [get_ports {apb_sel apb_enable apb_write apb_addr apb_wdata}]
set_output_delay {*}$apb -min 0.0 [get_ports {apb_rdata apb_ready apb_slverr irq}]
set_output_delay {*}$apb -max 9.0 [get_ports {apb_rdata apb_ready apb_slverr irq}]

# SCAN PORTS

# Chains 0 to 6 shift on clk and chain 7 on pclk. The scan ports have no functional budget, so
# they take the core output budget here. That keeps every chain end constrained without an exception.
set core_chain_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_chain_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core -min 0.0 $core_chain_inputs
set_input_delay {*}$core -max 3.9 $core_chain_inputs
set_output_delay {*}$core -min 0.0 $core_chain_outputs
set_output_delay {*}$core -max 3.9 $core_chain_outputs
set_input_delay {*}$apb -min 0.0 [get_ports {scan_in[7]}]
set_input_delay {*}$apb -max 3.9 [get_ports {scan_in[7]}]
set_output_delay {*}$apb -min 0.0 [get_ports {scan_out[7]}]
set_output_delay {*}$apb -max 3.9 [get_ports {scan_out[7]}]

# Test controls are timed against clk where the flow leaves them free. Their paths into pclk
# registers then fall under the crossing bound below.
set_input_delay {*}$core -min 0.0 [get_ports {scan_en test_mode}]
set_input_delay {*}$core -max 3.9 [get_ports {scan_en test_mode}]

# RESETS

# rst_n asserts at any time and is released through the core reset synchronizer, so it only
# has to reach every reset pin within one core period.
set_max_delay 8.68 -ignore_clock_latency -from [get_ports rst_n]
# Removal against clk is not timed, because rst_n has no phase relation to it.
set_false_path -hold -from [get_ports rst_n]

# presetn asserts at any time and is released through the APB reset synchronizer, so it only
# has to reach every reset pin within one core period.
set_max_delay 8.68 -ignore_clock_latency -from [get_ports presetn]
# Removal against pclk is not timed, because presetn has no phase relation to it.
set_false_path -hold -from [get_ports presetn]

# CLOCK CROSSINGS

# clk to pclk ends in two-flop synchronizers or in status words that a synchronized handshake
# samples. The bound keeps the skew between the bits of a word under one core period.
set_max_delay 8.68 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
# Hold from clk to pclk is not timed, because the two clocks have no phase relation.
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]

# pclk to clk ends in two-flop synchronizers or in settings that the clk side copies only after
# a synchronized request. The bound keeps the skew between the bits of a word under one core period.
set_max_delay 8.68 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
# Hold from pclk to clk is not timed, because the two clocks have no phase relation.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
