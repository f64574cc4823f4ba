# LIBRARIES AND HAND-OFF VIEWS
source [file join [file dirname [info script]] handoff_design.tcl]

# CONSTRAINTS
# Read as the chip team will, without sign-off's sdc.tcl. The SPEF is read again after the
# constraints, because an output load set after it is timed only then.
puts "HANDOFF SDC BEGIN"
read_sdc $::env(HANDOFF_SDC)
puts "HANDOFF SDC END"
if {[info commands at_mean_arrival] ne "" || [info commands mean_clock_arrival] ne ""} {
  error "$::env(HANDOFF_SDC) loaded sign-off's sdc.tcl"
}
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
read_spef $::env(HANDOFF_SPEF)

# SLACK BY PATH KIND
# Worst slack of each check kind, split by whether the path starts at a port
# and whether it ends at one.
set worst {}
foreach side {max min} {
  foreach end [sta::find_timing_paths -path_delay $side -group_path_count 100000000 -endpoint_path_count 1] {
    set start [get_property $end startpoint]
    set key [list $side [$end check_role] [expr {[$start is_top_level_port] ? "port" : "register"}] \
               [expr {[[$end pin] is_top_level_port] ? "port" : "register"}]]
    set slack [sta::time_sta_ui [$end slack]]
    if {![dict exists $worst $key] || $slack < [dict get $worst $key]} {
      dict set worst $key $slack
    }
  }
}
set out [open $::env(HANDOFF_SLACKS) w]
dict for {key slack} $worst {
  puts $out [format "%s\t%.6f" [join $key \t] $slack]
}
close $out
