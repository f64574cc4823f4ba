# LIBRARIES AND LAYOUT
source [file join [file dirname [info script]] handoff_design.tcl]

# CONSTRAINTS
# The SDC that the view was written from, in the same analysis, with the
# tested ports at the view's first table point: no slew at the ports, no load
# beyond the block's own and no input delay.
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]
set_load 0 [all_outputs]
foreach input $::env(ARC_INPUTS) {
  lassign [split $input :] port clock
  set_input_delay 0 -clock $clock [get_ports $port]
}
# ARC_NOMINAL=1 times without the derates, for the view's delay arcs.
if {[info exists ::env(ARC_NOMINAL)] && $::env(ARC_NOMINAL)} {
  unset_timing_derate
}
read_spef $::env(HANDOFF_SPEF)

# VIEW TABLES
# First value of the first table of each timing group of a pin, by timing
# type; groups with an sdf_cond hold the early times.
set view [read [open $::env(HANDOFF_VIEW)]]
proc view_values {port} {
  set start [string first "pin(\"$port\") \{" $::view]
  if {$start < 0} {
    error "no pin $port in $::env(HANDOFF_VIEW)"
  }
  set end [string first "\n    pin(" $::view [expr {$start + 1}]]
  set block [string range $::view $start [expr {$end < 0 ? "end" : $end}]]
  set found {}
  foreach group [lrange [split [regsub -all {timing\(\) \{} $block \x01] \x01] 1 end] {
    regexp {timing_type : (\w+);} $group - type
    if {[string match *sdf_cond* $group]} {
      append type _early
    }
    set tables {}
    foreach {- table first} [regexp -all -inline {(\w+)\(\w+\) \{\s*values\("([-0-9.eE]+)} $group] {
      dict set tables $table $first
    }
    dict set found $type $tables
  }
  return $found
}

proc worst_end {port side direction} {
  set ends [sta::find_timing_paths -$direction [get_ports $port] -path_delay $side \
              -group_path_count 1 -endpoint_path_count 1]
  if {![llength $ends]} {
    error "no $side path $direction $port"
  }
  set worst [lindex $ends 0]
  foreach end $ends {
    if {[$end slack] < [$worst slack]} {
      set worst $end
    }
  }
  return $worst
}

proc ns {seconds} {
  sta::time_sta_ui $seconds
}

set rows {}
proc row {port arc liberty flat} {
  lappend ::rows [format "%-18s %-22s %9.4f %9.4f %+8.4f" $port $arc $liberty $flat [expr {$flat - $liberty}]]
}

# INPUT SETUP AND HOLD
# Constraint against the clock edge at the clock port, clock uncertainty
# included.
foreach input $::env(ARC_INPUTS) {
  set port [lindex [split $input :] 0]
  set tables [view_values $port]
  set end [worst_end $port max from]
  set period [ns [[$end target_clk] period]]
  set flat [expr {[ns [$end data_arrival_time]] - ([ns [$end data_required_time]] - $period)}]
  set liberty [tcl::mathfunc::max [dict get $tables setup_rising rise_constraint] [dict get $tables setup_rising fall_constraint]]
  row $port "setup" $liberty $flat
  set end [worst_end $port min from]
  set flat [expr {[ns [$end data_required_time]] - [ns [$end data_arrival_time]]}]
  set liberty [tcl::mathfunc::max [dict get $tables hold_rising rise_constraint] [dict get $tables hold_rising fall_constraint]]
  row $port "hold" $liberty $flat
}

# CLOCK TO OUTPUT
foreach port $::env(ARC_OUTPUTS) {
  set tables [view_values $port]
  set end [worst_end $port max to]
  set liberty [tcl::mathfunc::max [dict get $tables rising_edge cell_rise] [dict get $tables rising_edge cell_fall]]
  row $port "clock to output, late" $liberty [ns [$end data_arrival_time]]
  set end [worst_end $port min to]
  set liberty [tcl::mathfunc::min [dict get $tables rising_edge_early cell_rise] [dict get $tables rising_edge_early cell_fall]]
  row $port "clock to output, early" $liberty [ns [$end data_arrival_time]]
}

# CLOCK LATENCY
# The view's clock tree paths against the registers' arrivals, at the
# rising edge with no slew at the clock port.
foreach clock $::env(ARC_CLOCKS) {
  set tables [view_values $clock]
  set early {}
  set late {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
      continue
    }
    set vertex [lindex [$pin vertices] 0]
    lappend early [ns [[sta::vertex_worst_arrival_path_rf $vertex rise min] arrival]]
    lappend late [ns [[sta::vertex_worst_arrival_path_rf $vertex rise max] arrival]]
  }
  set count [llength $early]
  row $clock "latency min, least" [dict get $tables min_clock_tree_path cell_rise] [tcl::mathfunc::min {*}$early]
  row $clock "latency min, mean" [dict get $tables min_clock_tree_path cell_rise] [expr {[tcl::mathop::+ {*}$early] / $count}]
  row $clock "latency max, mean" [dict get $tables max_clock_tree_path cell_rise] [expr {[tcl::mathop::+ {*}$late] / $count}]
  row $clock "latency max, most" [dict get $tables max_clock_tree_path cell_rise] [tcl::mathfunc::max {*}$late]
}

puts [format "%-18s %-22s %9s %9s %8s" port arc liberty flat diff]
puts [join $rows \n]
