# CLOCKS

# The tester drives both clock ports at 25 MHz while the chains shift.
create_clock -name clk -period 40.0 [get_ports clk]
create_clock -name pclk -period 40.0 [get_ports pclk]
set_clock_uncertainty -setup 0.26 [all_clocks]
set_clock_uncertainty -hold 0.04 [all_clocks]

# TEST CONTROLS

# Shift mode: the reset synchronizers pass the reset ports straight to the registers.
set_case_analysis 1 [get_ports test_mode]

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
# file may be read again after the tree with ::clock_tree_built set to 1.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

# Every port but the clocks has 10 ns in and out, on the clock of its interface. The reset
# synchronizers pass the reset ports straight to the registers in this mode, and the tester drives
# the resets in step with the test clocks, so they are timed like the other inputs.
set core_inputs [get_ports {rst_n isp_l_* isp_r_* pt_in feat_data feat_valid feat_last test_mode}]
set core_outputs [get_ports {pt_out rect_l_* rect_r_* feat_ready}]
set_input_delay {*}$core -min 0.0 $core_inputs
set_input_delay {*}$core -max 10.0 $core_inputs
set_output_delay {*}$core -min 0.0 $core_outputs
set_output_delay {*}$core -max 10.0 $core_outputs

# APB CLOCK INTERFACES

set apb [at_mean_arrival pclk]

set apb_inputs [get_ports {presetn apb_sel apb_enable apb_write apb_addr apb_wdata}]
set apb_outputs [get_ports {apb_rdata apb_ready apb_slverr irq}]
set_input_delay {*}$apb -min 0.0 $apb_inputs
set_input_delay {*}$apb -max 10.0 $apb_inputs
set_output_delay {*}$apb -min 0.0 $apb_outputs
set_output_delay {*}$apb -max 10.0 $apb_outputs

# SCAN PORTS

# Chains 0 to 6 shift on clk and chain 7 on pclk.
set core_chain_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_chain_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core -min 0.0 $core_chain_inputs
set_input_delay {*}$core -max 10.0 $core_chain_inputs
set_output_delay {*}$core -min 0.0 $core_chain_outputs
set_output_delay {*}$core -max 10.0 $core_chain_outputs
set_input_delay {*}$apb -min 0.0 [get_ports {scan_in[7]}]
set_input_delay {*}$apb -max 10.0 [get_ports {scan_in[7]}]
set_output_delay {*}$apb -min 0.0 [get_ports {scan_out[7]}]
set_output_delay {*}$apb -max 10.0 [get_ports {scan_out[7]}]

# scan_en is timed against clk alone. The tester pulses both clocks in step, so its paths into
# pclk registers are ordinary timed paths here, not crossings.
set_input_delay {*}$core -min 0.0 [get_ports scan_en]
set_input_delay {*}$core -max 10.0 [get_ports scan_en]

# CLOCK CROSSINGS

# The crossings start at registers here, so that the scan_en paths into pclk registers keep
# their 40 ns timing.
set core_registers [all_registers -clock clk]
set apb_registers [all_registers -clock pclk]

# No chain crosses between the clocks, so the crossings carry no shift data. They keep their
# functional bound from clk to pclk, so that both modes time them alike.
set_max_delay 8.68 -ignore_clock_latency -from $core_registers -to [get_clocks pclk]
# Hold from clk to pclk is not timed, because the crossings are built for clocks of any phase.
set_false_path -hold -from $core_registers -to [get_clocks pclk]

# The same bound from pclk to clk.
set_max_delay 8.68 -ignore_clock_latency -from $apb_registers -to [get_clocks clk]
# Hold from pclk to clk is not timed, because the crossings are built for clocks of any phase.
set_false_path -hold -from $apb_registers -to [get_clocks clk]
