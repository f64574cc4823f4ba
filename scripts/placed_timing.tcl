# LIBRARIES AND LAYOUT
foreach lib $::env(SLOW_LIBS) {
  read_liberty $lib
}
read_db $::env(PLACED_DB)

# CONSTRAINTS
# Functional mode as sign-off reads it: test controls held, clocks ideal
# before the tree.
set ::env(TEST_CONTROLS) held
read_sdc $::env(FLOW_SDC)
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
estimate_parasitics -placement

# OPTIONAL REPAIR
# PLACED_REPAIR=1 shows what a timing repair at this stage would reach. The
# database is not written back.
if { [info exists ::env(PLACED_REPAIR)] && $::env(PLACED_REPAIR) == 1 } {
  repair_timing -setup -skip_pin_swap
  estimate_parasitics -placement
}

# REPORTS
report_tns
report_wns
report_worst_slack -max
report_checks -path_delay max -group_path_count 12 -endpoint_path_count 1 -format end
report_checks -path_delay max -group_path_count 3 -fields {fanout cap slew}
