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

# Rows marked "checked" must agree within ARC_TOLERANCE_NS, unless the arc is
# listed in ARC_KNOWN (port:arc) with its cause. The mean latency rows are
# for reading only.
set known {}
if {[info exists ::env(ARC_KNOWN)]} {
  set known $::env(ARC_KNOWN)
}
set rows {}
set misses {}
proc row {port arc liberty flat {judged checked}} {
  set diff [expr {$flat - $liberty}]
  if {$judged eq "checked" && abs($diff) > $::env(ARC_TOLERANCE_NS)} {
    if {"$port:$arc" in $::known} {
      set judged known
    } else {
      set judged MISS
      lappend ::misses "$port $arc"
    }
  }
  lappend ::rows [format "%-18s %-30s %9.4f %9.4f %+8.4f  %s" $port $arc $liberty $flat $diff $judged]
}

# INPUT SETUP AND HOLD
# Data against the clock's latency at the register and the register's own
# check, as the view counts it. The clock uncertainty is left out, because
# the views leave it to the chip.
foreach input $::env(ARC_INPUTS) {
  set port [lindex [split $input :] 0]
  set tables [view_values $port]
  set end [worst_end $port max from]
  set flat [expr {[ns [$end data_arrival_time]] - [ns [$end target_clk_delay]] + [ns [$end margin]]}]
  set liberty [tcl::mathfunc::max [dict get $tables setup_rising rise_constraint] [dict get $tables setup_rising fall_constraint]]
  row $port setup $liberty $flat
  set end [worst_end $port min from]
  set flat [expr {[ns [$end target_clk_delay]] - [ns [$end data_arrival_time]] + [ns [$end margin]]}]
  set liberty [tcl::mathfunc::max [dict get $tables hold_rising rise_constraint] [dict get $tables hold_rising fall_constraint]]
  row $port hold $liberty $flat
  puts "$port: hold checked at [get_full_name [[$end vertex] pin]]"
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
# The view's clock tree paths against the arrivals at the rising-edge clock
# pins, with no slew at the clock port. The tree paths cover every sink, the
# SRAM clock pins too, so the least and most count them as well.
foreach clock $::env(ARC_CLOCKS) {
  set tables [view_values $clock]
  set flops {early {} late {}}
  set sinks {early {} late {}}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set vertex [lindex [$pin vertices] 0]
    set name [get_full_name $pin]
    set early [ns [[sta::vertex_worst_arrival_path_rf $vertex rise min] arrival]]
    set late [ns [[sta::vertex_worst_arrival_path_rf $vertex rise max] arrival]]
    dict lappend sinks early [list $early $name]
    dict lappend sinks late [list $late $name]
    if {![[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
      dict lappend flops early $early
      dict lappend flops late $late
    }
  }
  set count [llength [dict get $flops early]]
  set least [lindex [lsort -real -index 0 [dict get $sinks early]] 0]
  set most [lindex [lsort -real -index 0 [dict get $sinks late]] end]
  set min_path [dict get $tables min_clock_tree_path cell_rise]
  set max_path [dict get $tables max_clock_tree_path cell_rise]
  row $clock "latency min, least sink" $min_path [lindex $least 0]
  row $clock "latency min, least flop" $min_path [tcl::mathfunc::min {*}[dict get $flops early]] read
  row $clock "latency min, mean flop" $min_path [expr {[tcl::mathop::+ {*}[dict get $flops early]] / $count}] read
  row $clock "latency max, mean flop" $max_path [expr {[tcl::mathop::+ {*}[dict get $flops late]] / $count}] read
  row $clock "latency max, most flop" $max_path [tcl::mathfunc::max {*}[dict get $flops late]] read
  row $clock "latency max, most sink" $max_path [lindex $most 0]
  puts "$clock: least sink [lindex $least 1], most sink [lindex $most 1]"
}

puts [format "%-18s %-30s %9s %9s %8s  %s" port arc liberty flat diff judged]
puts [join $rows \n]
if {[llength $misses]} {
  error "[llength $misses] arcs differ from flat timing by more than $::env(ARC_TOLERANCE_NS) ns: [join $misses {, }]"
}
