# The tree builder balances the branches behind the clock gates against the
# free ones by its own wire estimate. Once routed, whole gated branches came
# out up to 60 ps early or late against the free registers, so the tree is
# evened out again on the extracted layout and the changed nets are routed
# again.

# A round is kept only if no met check fails after it. The layout leaves the
# test controls free, and paths from test_mode into the APB registers, which
# both sign-off modes hold constant, then vetoed the rounds that helped most.
set_case_analysis 0 [get_ports test_mode]
log_cmd repair_clock_tree -max_skew 0.10 -rounds 4 -route_args $::all_args -extract_args "-ext_model_file $::env(RCX_RULES)"

# The moved clocks leave hold into the SRAM data pins a few ps from zero here,
# and sign-off's fast corner, with less capacitance, read one of them 4 ps
# short. Hold is repaired again with a margin for that difference. Sign-off's
# slow corner reads 12% more capacitance, and two pins at 1.4 ns here came to
# 1.55 ns there, so the slew limit is 1.2 ns for this repair and the rest of
# the stage.
set_max_transition 1.2 [current_design]
log_cmd repair_routed_timing -hold_margin 0.03 -route_args $::all_args -extract_args "-ext_model_file $::env(RCX_RULES)"
unset_case_analysis [get_ports test_mode]
