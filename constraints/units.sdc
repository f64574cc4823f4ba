# CLOCKS

# A unit synthesized on its own gets the clocks of the ports that it has: clk and the gated
# gclk at the core period, pclk at the APB period.
foreach {port period} {clk 8.680 gclk 8.680 pclk 20.0} {
    if {[llength [get_ports -quiet $port]] > 0} {
        create_clock -name $port -period $period [get_ports $port]
    }
}
set_clock_uncertainty -setup 0.26 [all_clocks]
set_clock_uncertainty -hold 0.04 [all_clocks]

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

# UNIT PORTS

# Unit ports are timed as register boundaries on the unit's first clock, which holds for most
# of them. This file serves the per-unit size figures and the derivative's unit proofs only,
# never the layout.
set unit_clock [lindex [all_clocks] 0]
set_input_delay -clock $unit_clock 0.0 [all_inputs -no_clocks]
set_output_delay -clock $unit_clock 0.0 [all_outputs]
