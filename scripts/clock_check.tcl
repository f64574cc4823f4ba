set skew_limit 0.150
set fanout_limit 8
set hold_share_limit 10.0
set sram_early_allowance 0.300
set clock_names {clk pclk}

# Findings go to the terminal and to the report file.
set report_file [open $::env(CLOCK_REPORT) w]
proc say { text } {
  puts $text
  puts $::report_file $text
}

foreach lib $::env(SLOW_LIBS) {
  read_liberty $lib
}
read_db $::env(CLOCK_DB)
read_sdc $::env(CLOCK_SDC)
set block [ord::get_db_block]

# PARASITICS
# Extracted values where the stage has them, else estimates from placement.
if { $::env(CLOCK_SPEF) ne "" } {
  read_spef $::env(CLOCK_SPEF)
  set parasitics "extracted ([file tail $::env(CLOCK_SPEF)])"
} else {
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}
set_propagated_clock [all_clocks]

# Arrivals are compared without the on-chip variation derates of the
# constraints, which would add their early and late spread to every skew.
unset_timing_derate

proc is_buffer_master { name } {
  set cells [get_lib_cells -quiet */$name]
  if { [llength $cells] == 0 } {
    return 0
  }
  set cell [lindex $cells 0]
  return [expr { [get_property $cell is_buffer] || [get_property $cell is_inverter] }]
}

# CLOCK NETWORK
# Walk each clock port through buffers, inverters and clock gates. Every cell
# that drives part of the network is a tree driver, with its load pin count.
# Each net carries the number of gates between it and the port.
set failures 0
set report {}
set register_counts [dict create]
foreach clock_name $clock_names {
  set bterm [$block findBTerm $clock_name]
  if { $bterm eq "NULL" || [$bterm getNet] eq "NULL" } {
    say "FAIL: no clock port $clock_name in the database"
    incr failures
    continue
  }
  set pending [list [list [$bterm getNet] 0]]
  set visited [dict create]
  set register_pins {}
  set sram_pins {}
  set gated_pins [dict create]
  set gate_count 0
  set gate_depth 0
  set idle_gates {}
  set buffer_count 0
  set fanout_max 0
  set fanout_over {}
  while { [llength $pending] > 0 } {
    lassign [lindex $pending 0] net gates_above
    set pending [lrange $pending 1 end]
    if { [dict exists $visited [$net getName]] } {
      continue
    }
    dict set visited [$net getName] 1

    set loads 0
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] && [$iterm getIoType] ne "INPUT" } {
        continue
      }
      incr loads
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set master_name [$master getName]
      set pin_name [[$iterm getMTerm] getName]
      if { [$master isBlock] } {
        lappend sram_pins "[$inst getName]/$pin_name"
      } elseif { [$master findMTerm GCLK] ne "NULL" && $pin_name eq "CLK" } {
        incr gate_count
        set gate_depth [expr { max($gate_depth, $gates_above + 1) }]
        set gated_net [[$inst findITerm GCLK] getNet]
        if { $gated_net eq "NULL" } {
          lappend idle_gates [$inst getName]
        } else {
          lappend pending [list $gated_net [expr { $gates_above + 1 }]]
        }
      } elseif { [is_buffer_master $master_name] } {
        incr buffer_count
        foreach output [$inst getITerms] {
          if { [$output isOutputSignal] && [$output getNet] ne "NULL" } {
            lappend pending [list [$output getNet] $gates_above]
          }
        }
      } elseif { $pin_name eq "CLK" } {
        lappend register_pins "[$inst getName]/$pin_name"
        if { $gates_above > 0 } {
          dict set gated_pins "[$inst getName]/$pin_name" 1
        }
      }
    }

    set driver [$net getFirstOutput]
    if { $driver ne "NULL" } {
      set fanout_max [expr { max($fanout_max, $loads) }]
      if { $loads > $fanout_limit } {
        lappend fanout_over "[[$driver getInst] getName] ($loads)"
      }
    }
  }

  # INSERTION DELAY AND SKEW
  set arrivals {}
  set gated_arrivals {}
  set earliest ""
  set latest ""
  foreach name $register_pins {
    set arrival [get_property [get_pins $name] arrival_max_rise]
    if { [dict exists $gated_pins $name] } {
      lappend gated_arrivals $arrival
    }
    if { $earliest eq "" || $arrival < [lindex $earliest 0] } {
      set earliest [list $arrival $name]
    }
    if { $latest eq "" || $arrival > [lindex $latest 0] } {
      set latest [list $arrival $name]
    }
    lappend arrivals $arrival
  }
  set sram_arrivals {}
  foreach name $sram_pins {
    lappend sram_arrivals [get_property [get_pins $name] arrival_max_rise]
  }
  if { [llength $arrivals] == 0 } {
    say "FAIL: $clock_name reaches no register"
    incr failures
    continue
  }
  dict set register_counts $clock_name [llength $arrivals]
  set arrivals [lsort -real $arrivals]
  set insertion_min [lindex $arrivals 0]
  set insertion_max [lindex $arrivals end]
  set skew [expr { $insertion_max - $insertion_min }]
  set mean [expr { [tcl::mathop::+ {*}$arrivals] / [llength $arrivals] }]

  # SRAM clock pins against the register mean, negative when early
  if { [llength $sram_arrivals] > 0 } {
    set sram_arrivals [lsort -real $sram_arrivals]
    set sram_offset_min [expr { [lindex $sram_arrivals 0] - $mean }]
    set sram_offset_max [expr { [lindex $sram_arrivals end] - $mean }]
    set sram_text [format "%+.3f %+.3f" $sram_offset_min $sram_offset_max]
  } else {
    set sram_text "- -"
  }

  lappend report [format "%-6s %9d %7.3f %7.3f %6.3f %5d %15s %6d %5d %4d" $clock_name [llength $arrivals] \
    $insertion_min $insertion_max $skew [llength $sram_pins] $sram_text $buffer_count $gate_count $fanout_max]

  set verdict [expr { $skew <= $skew_limit ? "PASS" : "FAIL" }]
  if { $verdict eq "FAIL" } {
    incr failures
  }
  say [format "%s: %s register skew %.3f ns (limit %.3f)" $verdict $clock_name $skew $skew_limit]
  say [format "  earliest %.3f %s, latest %.3f %s" {*}$earliest {*}$latest]
  set count [llength $arrivals]
  set low [lindex $arrivals [expr { $count / 100 }]]
  set high [lindex $arrivals [expr { $count - 1 - $count / 100 }]]
  say [format "  1st to 99th percentile %.3f to %.3f, %.3f ns apart" $low $high [expr { $high - $low }]]
  set verdict [expr { [llength $fanout_over] == 0 ? "PASS" : "FAIL" }]
  if { $verdict eq "FAIL" } {
    incr failures
    say "  over $fanout_limit loads: [lrange $fanout_over 0 9]"
  }
  say [format "%s: %s tree drivers at most %d loads each (largest %d, %d above)" $verdict $clock_name \
    $fanout_limit $fanout_max [llength $fanout_over]]
  if { [llength $gated_arrivals] > 0 } {
    set gated_arrivals [lsort -real $gated_arrivals]
    say [format "NOTE: %s %d of %d registers behind %d clock gates, up to %d deep, arrivals %.3f to %.3f" \
      $clock_name [llength $gated_arrivals] [llength $arrivals] $gate_count $gate_depth \
      [lindex $gated_arrivals 0] [lindex $gated_arrivals end]]
  }
  if { [llength $idle_gates] > 0 } {
    say "NOTE: $clock_name [llength $idle_gates] clock gates drive nothing: [lrange $idle_gates 0 9]"
  }
  if { [llength $sram_pins] > 0 } {
    set early [expr { -$sram_offset_min }]
    set note [expr { $early <= $sram_early_allowance ? "within" : "beyond" }]
    say [format "NOTE: %s SRAM clocks %.3f to %.3f ns from the register mean, %s the %.1f ns early allowance" \
      $clock_name $sram_offset_min $sram_offset_max $note $sram_early_allowance]
  }
}

# Every register clock pin must have been reached from a clock port.
set register_total 0
foreach pin [all_registers -edge_triggered -clock_pins] {
  if { ![[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock] } {
    incr register_total
  }
}
set reached [tcl::mathop::+ 0 {*}[dict values $register_counts]]
set verdict [expr { $reached == $register_total ? "PASS" : "FAIL" }]
if { $verdict eq "FAIL" } {
  incr failures
}
say "$verdict: $reached of $register_total register clock pins reached from the clock ports"

# HOLD BUFFERS
# The repair step names every cell it adds for hold hold<N>. Area counts every
# standard cell but fillers, decaps and antenna diodes.
set cell_area 0.0
set hold_area 0.0
set hold_count 0
set delay_count 0
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  if { [$master isBlock] || [string match sg13g2_fill* $master_name] || [string match sg13g2_decap* $master_name]
       || [string match sg13g2_antenna* $master_name] } {
    continue
  }
  set area [expr { double([$master getWidth]) * [$master getHeight] / $dbu / $dbu }]
  set cell_area [expr { $cell_area + $area }]
  if { [regexp {^hold[0-9]+$} [$inst getName]] } {
    incr hold_count
    set hold_area [expr { $hold_area + $area }]
  }
  if { [string match sg13g2_dlygate* $master_name] } {
    incr delay_count
  }
}
if { $cell_area <= 0.0 } {
  say "FAIL: no standard cells in the database"
  close $report_file
  exit 1
}
set hold_share [expr { 100.0 * $hold_area / $cell_area }]

# TABLE
say ""
say "Clock figures of [file tail $::env(CLOCK_DB)], slow corner, parasitics $parasitics, no derates (ns)"
say [format "%-6s %9s %7s %7s %6s %5s %15s %6s %5s %4s" clock registers ins_min ins_max skew srams \
  "sram-mean" buffers gates fan]
foreach line $report {
  say $line
}
say [format "hold buffers %d cells, %.0f of %.0f um2 standard-cell area, %.2f%% (%d sg13g2_dlygate* cells in all)" \
  $hold_count $hold_area $cell_area $hold_share $delay_count]
say ""

set verdict [expr { $hold_share <= $hold_share_limit ? "PASS" : "FAIL" }]
if { $verdict eq "FAIL" } {
  incr failures
}
say [format "%s: hold buffers %.2f%% of standard-cell area (limit %.1f%%)" $verdict $hold_share $hold_share_limit]
if { [llength $report] != [llength $clock_names] } {
  incr failures
}

if { $failures > 0 } {
  say "clock check: $failures failures"
  close $report_file
  exit 1
}
say "clock check: all targets met"
close $report_file
