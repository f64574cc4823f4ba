set root [file normalize [file join [file dirname [info script]] ..]]
source [file join $root flow stack.tcl]

set target_utilization 52.0
set utilization_low 50.0
set utilization_high 58.0
set routing_layers {Metal1 Metal2 Metal3 Metal4 Metal5}

set failures 0
proc verdict { ok message } {
  if { $ok } {
    puts "PASS: $message"
  } else {
    puts "FAIL: $message"
    incr ::failures
  }
}

proc flow_setting { name } {
  set file [open [file join $::root flow config.mk]]
  set text [read $file]
  close $file
  if { [regexp -line "^export $name\\s*\\??=\\s*(.*)$" $text -> value] } {
    return [string trim $value]
  }
  return ""
}

# DESIGN
set platform [file join $::env(FLOW_HOME) platforms ihp-sg13g2 lef]
read_lef [file join $platform sg13g2_tech.lef]
read_lef [file join $platform sg13g2_stdcell.lef]
foreach lef $::env(SRAM_LEFS) {
  read_lef $lef
}
foreach lib $::env(SLOW_LIBS) {
  read_liberty $lib
}
read_def $::env(FLOORPLAN_DEF_FILE)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
proc microns { value } {
  return [expr { $value / double($::dbu) }]
}

set macros {}
set cells {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend macros $inst
  } else {
    lappend cells $inst
  }
}

# UTILIZATION
# Standard cells and macros over the core, as the outline was sized.
set cell_area 0.0
foreach inst [concat $cells $macros] {
  set master [$inst getMaster]
  if { [string match sg13g2_fill* [$master getName]] } {
    continue
  }
  set cell_area [expr { $cell_area + [$master getWidth] * double([$master getHeight]) }]
}
set core_area [expr { ([$core xMax] - [$core xMin]) * double([$core yMax] - [$core yMin]) }]
set utilization [expr { 100.0 * $cell_area / $core_area }]
verdict [expr { $utilization >= $utilization_low && $utilization <= $utilization_high }] \
  [format "utilization %.1f%% within %.0f to %.0f%% (target %.0f%% from synthesis)" \
    $utilization $utilization_low $utilization_high $target_utilization]

# MACROS
set plan [stack_plan]
set plan_slots {L00 L01 L10 L11 FS0 FS1 R00 R01 R10 R11}
set banks 0
set stores 0
set east_limit [expr { [$core xMin] + 2 * ([$core xMax] - [$core xMin]) / 3 }]
foreach inst $macros {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  set orient [$inst getOrient]
  set box [$inst getBBox]
  if { $master eq $::stack_bank_master } {
    incr banks
  } elseif { $master eq $::stack_store_master } {
    incr stores
  }
  verdict [expr { $orient in {R0 MX} }] "macro $name orientation $orient is R0 or MX"
  verdict [expr { [$inst getPlacementStatus] in {FIRM LOCKED} }] "macro $name is fixed"
  verdict [expr { [$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin]
                  && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax] }] "macro $name inside the core"
  verdict [expr { [$box xMax] <= $east_limit }] "macro $name clear of the east third"

  # Slot of the plan at this place: same master kind, column, row and orientation.
  set slot ""
  foreach candidate $plan_slots {
    lassign [dict get $plan $candidate] x y plan_orient kind
    set plan_master [expr { $kind eq "bank" ? $::stack_bank_master : $::stack_store_master }]
    set dx [expr { abs([microns [expr { [$box xMin] - [$core xMin] }]] - $x) }]
    set dy [expr { abs([microns [expr { [$box yMin] - [$core yMin] }]] - $y) }]
    if { $dx < 1.0 && $dy < 1.0 && $plan_master eq $master && $plan_orient eq $orient } {
      set slot $candidate
    }
  }
  verdict [expr { $slot ne "" }] "macro $name at [microns [$box xMin]] [microns [$box yMin]] $orient is in a planned column and row ($slot)"
}
verdict [expr { $banks == 8 && $stores == 2 }] "8 banks and 2 stores ($banks and $stores found)"

# Each 2x2 group holds the four banks of one line buffer.
set group_owners {north {} south {}}
foreach inst $macros {
  if { [[$inst getMaster] getName] ne $::stack_bank_master } {
    continue
  }
  set owner [lindex [split [$inst getName] .] 0]
  set group [expr { [[$inst getBBox] yMin] > ([$core yMin] + [$core yMax]) / 2 ? "north" : "south" }]
  dict set group_owners $group [lsort -unique [concat [dict get $group_owners $group] [list $owner]]]
}
set north [dict get $group_owners north]
set south [dict get $group_owners south]
verdict [expr { [llength $north] == 1 && [llength $south] == 1 && $north ne $south }] \
  "north banks belong to {$north}, south banks to {$south}"

set overlaps 0
foreach first $macros {
  foreach second $macros {
    if { [$first getId] >= [$second getId] } {
      continue
    }
    set a [$first getBBox]
    set b [$second getBBox]
    if { [$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax] } {
      puts "  [$first getName] overlaps [$second getName]"
      incr overlaps
    }
  }
}
verdict [expr { $overlaps == 0 }] "no macros overlap"

# HALOS
# The pin edge is the one nearest the macro's signal pins.
set keepouts {}
foreach inst $macros {
  set box [$inst getBBox]
  set pin_y 0.0
  set pins 0
  foreach iterm [$inst getITerms] {
    if { [$iterm getSigType] eq "SIGNAL" } {
      set pin_box [$iterm getBBox]
      set pin_y [expr { $pin_y + ([$pin_box yMin] + [$pin_box yMax]) / 2.0 }]
      incr pins
    }
  }
  set pins_low [expr { $pin_y / $pins < ([$box yMin] + [$box yMax]) / 2.0 }]
  set pin_halo [expr { round($::stack_pin_halo * $dbu) }]
  set side_halo [expr { round($::stack_side_halo * $dbu) }]
  lappend keepouts [list [$inst getName] [expr { [$box xMin] - $side_halo }] \
    [expr { [$box yMin] - ($pins_low ? $pin_halo : $side_halo) }] [expr { [$box xMax] + $side_halo }] \
    [expr { [$box yMax] + ($pins_low ? $side_halo : $pin_halo) }]]
}
set intruders 0
foreach inst $cells {
  if { [$inst getPlacementStatus] eq "NONE" || [$inst getPlacementStatus] eq "UNPLACED" } {
    continue
  }
  set box [$inst getBBox]
  foreach keepout $keepouts {
    lassign $keepout macro x_low y_low x_high y_high
    if { [$box xMin] < $x_high && [$box xMax] > $x_low && [$box yMin] < $y_high && [$box yMax] > $y_low } {
      if { $intruders < 10 } {
        puts "  [$inst getName] inside the keep-out of $macro"
      }
      incr intruders
    }
  }
}
verdict [expr { $intruders == 0 }] "no placed cell inside a macro keep-out ($intruders found)"

# CAPTURE FLOPS
# Every bank output bit reaches a flop within 50 um of its pin, through
# buffers at most.
set capture_limit [expr { round(50.0 * $dbu) }]
set far_captures 0
set capture_count 0
set worst_capture 0
foreach inst $macros {
  if { [[$inst getMaster] getName] ne $::stack_bank_master } {
    continue
  }
  foreach iterm [$inst getITerms] {
    if { ![string match A_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL" } {
      continue
    }
    lassign [$iterm getAvgXY] found pin_x pin_y
    set pending [list [$iterm getNet]]
    set flop ""
    while { [llength $pending] > 0 && $flop eq "" } {
      set net [lindex $pending 0]
      set pending [lrange $pending 1 end]
      foreach load [$net getITerms] {
        set load_inst [$load getInst]
        set master [$load_inst getMaster]
        if { [$master isBlock] } {
          continue
        }
        if { [[$load getMTerm] getName] eq "D" } {
          set flop $load_inst
        } elseif { [$load isInputSignal] && [get_property [get_lib_cells */[$master getName]] is_buffer] } {
          foreach output [$load_inst getITerms] {
            if { [$output isOutputSignal] && [$output getNet] ne "NULL" } {
              lappend pending [$output getNet]
            }
          }
        }
      }
    }
    incr capture_count
    if { $flop eq "" } {
      puts "  [$inst getName]/[[$iterm getMTerm] getName] reaches no flop through buffers"
      incr far_captures
      continue
    }
    set box [$flop getBBox]
    set distance [expr { abs(([$box xMin] + [$box xMax]) / 2 - $pin_x) + abs(([$box yMin] + [$box yMax]) / 2 - $pin_y) }]
    set worst_capture [expr { max($worst_capture, $distance) }]
    if { $distance > $capture_limit } {
      incr far_captures
    }
  }
}
verdict [expr { $far_captures == 0 }] [format "capture flops within 50 um of their bank pins (%d of %d beyond, worst %.1f um)" \
  $far_captures $capture_count [microns $worst_capture]]

# PINS
set macro_east [$core xMin]
foreach inst $macros {
  set macro_east [expr { max($macro_east, [[$inst getBBox] xMax]) }]
}
set sides {
  west {isp_l_* isp_r_* pt_in*}
  east {rect_l_* rect_r_* pt_out*}
  north {feat_* apb_* pclk presetn irq}
  south {clk rst_n scan_* test_mode}
}
set misplaced 0
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] in {POWER GROUND} } {
    continue
  }
  set name [$bterm getName]
  set expected ""
  dict for {side patterns} $sides {
    foreach pattern $patterns {
      if { [string match $pattern $name] } {
        set expected $side
      }
    }
  }
  set box [$bterm getBBox]
  set layer ""
  foreach pin [$bterm getBPins] {
    foreach shape [$pin getBoxes] {
      set layer [[$shape getTechLayer] getName]
    }
  }
  set side ""
  if { [$box xMin] <= [$die xMin] } {
    set side west
  } elseif { [$box xMax] >= [$die xMax] } {
    set side east
  } elseif { [$box yMax] >= [$die yMax] } {
    set side north
  } elseif { [$box yMin] <= [$die yMin] } {
    set side south
  }
  set layers [expr { $side in {west east} ? {Metal3} : {Metal2 Metal4} }]
  set in_east_third [expr { $side in {west east} || [$box xMin] >= $macro_east }]
  if { $side ne $expected || $layer ni $layers || !$in_east_third } {
    puts "  pin $name on side '$side' layer '$layer', expected $expected"
    incr misplaced
  }
}
verdict [expr { $misplaced == 0 }] "every pin on its side, layer and span ($misplaced are not)"

# ROUTING LAYERS
set low [flow_setting MIN_ROUTING_LAYER]
set high [flow_setting MAX_ROUTING_LAYER]
verdict [expr { $low eq "Metal1" && $high eq "Metal5" }] "flow routes signals on $low to $high"
set file [open [file join $root flow fastroute.tcl]]
set text [read $file]
close $file
set signal_layers ""
regexp -- {-signal\s+(\S+)} $text -> signal_layers
verdict [expr { $signal_layers eq "Metal1-Metal5" }] "global router signal layers $signal_layers"
# Routed signal wires, read from the DEF's NETS section.
set stray 0
set file [open $::env(FLOORPLAN_DEF_FILE)]
set in_nets 0
while { [gets $file line] >= 0 } {
  if { [regexp {^NETS } $line] } {
    set in_nets 1
  } elseif { [regexp {^END NETS} $line] } {
    set in_nets 0
  } elseif { $in_nets } {
    foreach {match layer} [regexp -all -inline {(?:ROUTED|NEW|FIXED|COVER)\s+(\S+)} $line] {
      if { $layer ni $routing_layers } {
        incr stray
      }
    }
  }
}
close $file
verdict [expr { $stray == 0 }] "no signal wire above Metal5 ($stray found)"

# SCAN CHAINS
# Buffers and inverters, which the clock tree and repairs add.
proc is_repeater { master } {
  if { [$master isBlock] } {
    return 0
  }
  set cell [get_lib_cells */[$master getName]]
  return [expr { [get_property $cell is_buffer] || [get_property $cell is_inverter] }]
}

# The clock port behind a clock pin, through clock gates, buffers and an even
# number of inverters.
proc clock_port { iterm } {
  set inverted 0
  for { set depth 0 } { $depth < 64 } { incr depth } {
    set net [$iterm getNet]
    if { $net eq "NULL" } {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] eq "INPUT" } {
        return [expr { $inverted ? "inverted [$bterm getName]" : [$bterm getName] }]
      }
    }
    set driver [$net getFirstOutput]
    if { $driver eq "NULL" } {
      return ""
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if { [$master findMTerm GCLK] ne "NULL" } {
      set iterm [$inst findITerm CLK]
    } elseif { [is_repeater $master] } {
      if { [get_property [get_lib_cells */[$master getName]] is_inverter] } {
        set inverted [expr { !$inverted }]
      }
      foreach candidate [$inst getITerms] {
        if { [$candidate isInputSignal] } {
          set iterm $candidate
        }
      }
    } else {
      return "through [$master getName]"
    }
  }
  return ""
}

# What a chain net leads to, through buffers and inverter pairs that repair
# added: scan flops by their SCD pin and scan outputs by name.
proc chain_successors { net } {
  set found {}
  set pending [list [list $net 0]]
  while { [llength $pending] > 0 } {
    lassign [lindex $pending 0] net inverted
    set pending [lrange $pending 1 end]
    foreach bterm [$net getBTerms] {
      if { [string match scan_out* [$bterm getName]] && !$inverted } {
        lappend found [$bterm getName]
      }
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if { [[$iterm getMTerm] getName] eq "SCD" } {
        if { !$inverted } {
          lappend found $inst
        }
      } elseif { [$iterm isInputSignal] && [is_repeater $master] } {
        set flip [get_property [get_lib_cells */[$master getName]] is_inverter]
        foreach output [$inst getITerms] {
          if { [$output isOutputSignal] && [$output getNet] ne "NULL" } {
            lappend pending [list [$output getNet] [expr { $inverted ^ $flip }]]
          }
        }
      }
    }
  }
  return $found
}

set first_stage_names [flow_setting SCAN_FIRST_STAGE_NAMES]
set scan_flops 0
foreach inst $cells {
  if { [string match sg13g2_sdfrbpq* [[$inst getMaster] getName]] } {
    incr scan_flops
  }
}
set chained 0
set chain_count 0
for { set chain 0 } { $chain < 8 } { incr chain } {
  set expected_clock [expr { $chain < 7 ? "clk" : "pclk" }]
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set net [expr { $scan_in eq "NULL" ? "NULL" : [$scan_in getNet] }]
  set length 0
  set clocks {}
  set last ""
  set end ""
  while { $net ne "NULL" && $length <= $scan_flops } {
    set successors [chain_successors $net]
    if { [llength $successors] != 1 } {
      break
    }
    set next [lindex $successors 0]
    if { [string match scan_out* $next] } {
      set end $next
      break
    }
    incr length
    set last $next
    dict set clocks [clock_port [$next findITerm CLK]] 1
    set net [[$next findITerm Q] getNet]
  }
  set ends_on_first_stage 0
  foreach part $first_stage_names {
    if { $last ne "" && [string first $part [string map {\\ ""} [$last getName]]] >= 0 } {
      set ends_on_first_stage 1
    }
  }
  set clock_list [dict keys $clocks]
  set ok [expr { $end eq "scan_out\[$chain\]" && $length > 0 && $clock_list eq [list $expected_clock]
                 && !$ends_on_first_stage }]
  verdict $ok "scan chain $chain: $length flops from scan_in\[$chain\] to '$end', clocks {$clock_list}"
  if { $ok } {
    incr chain_count
  }
  incr chained $length
}
verdict [expr { $chain_count == 8 && $chained == $scan_flops }] \
  "eight chains hold all $scan_flops scan flops ($chained chained)"

exit [expr { $failures > 0 }]
