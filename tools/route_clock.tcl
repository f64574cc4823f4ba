# The tree builder balances the branches behind the clock gates against the
# free ones by its own wire estimate. Once routed, whole gated branches came
# out up to 60 ps early or late against the free registers, so the tree is
# evened out again on the extracted layout and the changed nets are routed
# again.
log_cmd repair_clock_tree -max_skew 0.10 -route_args $::all_args -extract_args "-ext_model_file $::env(RCX_RULES)"
