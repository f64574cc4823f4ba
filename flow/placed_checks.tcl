set failures 0
proc verdict { ok message } {
  global failures
  if { $ok } {
    puts "PASS: $message"
  } else {
    puts "FAIL: $message"
    incr failures
  }
}

foreach lib $::env(SLOW_LIBS) {
  read_liberty $lib
}
read_db $::env(PLACED_DB)
set block [ord::get_db_block]

# SDC NAMES
# Each pattern in a query of the constraints must find something, unless the
# query says -quiet.
set ::unmatched {}
proc check_patterns { command args } {
  set options {}
  set patterns {}
  for { set index 0 } { $index < [llength $args] } { incr index } {
    set word [lindex $args $index]
    if { $word in {-filter -of_objects -hsc} } {
      lappend options $word [lindex $args [incr index]]
    } elseif { [string match -* $word] } {
      lappend options $word
    } else {
      lappend patterns {*}$word
    }
  }
  if { "-quiet" in $options } {
    return
  }
  foreach pattern $patterns {
    if { [llength [plain_$command -quiet {*}$options $pattern]] == 0 } {
      lappend ::unmatched "$command $pattern"
    }
  }
}
foreach command {get_ports get_pins get_cells get_nets get_clocks} {
  rename $command plain_$command
  proc $command { args } [string map [list COMMAND $command] {
    check_patterns COMMAND {*}$args
    return [plain_COMMAND {*}$args]
  }]
}
read_sdc $::env(FLOW_SDC)
foreach command {get_ports get_pins get_cells get_nets get_clocks} {
  rename $command {}
  rename plain_$command $command
}
foreach query $::unmatched {
  puts "  matches nothing: $query"
}
verdict [expr { [llength $::unmatched] == 0 }] "every name in the constraints matches ([llength $::unmatched] do not)"

# ENDPOINTS
set report [file join [file dirname $::env(PLACED_DB)] unconstrained.rpt]
check_setup -verbose -unconstrained_endpoints -no_clock > $report
set size [file size $report]
if { $size > 0 } {
  exec head -20 $report >@ stdout
}
verdict [expr { $size == 0 }] "no unconstrained endpoint or unclocked register"

# PLACEMENT
verdict [expr { ![catch { check_placement -verbose }] }] "cells legally placed"

# SUPPLIES
set open_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if { [$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL" } {
      puts "  unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
      incr open_pins
    }
  }
}
verdict [expr { $open_pins == 0 }] "every supply pin is on a net ($open_pins are not)"
foreach net {VDD VSS} {
  verdict [expr { ![catch { check_power_grid -net $net }] }] "grid of $net connected"
}

exit [expr { $failures > 0 }]
