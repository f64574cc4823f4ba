# CLOCK SKEW ECO OF THE DERIVATIVE, ON THE ROUTED LAYOUT
# Sourced after detailed routing and the routed evening-out of the tree. On
# the derivative's routed layout of run L3 the project's clock check read
# 162 ps of clk register skew against its limit of 150 ps. Two causes were
# found in the extracted arrivals (run L4):
#   - the tree builder tapped the snapshot gate of the settings crossing one
#     buffer stage below its sibling gates, by a 312 um wire, so its 328
#     registers came last (up to 2.029 ns);
#   - about 300 registers on some 35 leaf nets came first (from 1.867 ns),
#     up to 150 ps before the latest free register.
# Tree options, the routed repair by skew alone and resizing the snapshot
# branch each left 151 ps or more. This stage edits the tree by rule:
#   1. each gate named in LP_SKEW_RETAP whose branch ends after every other
#      register gets a new buffer of its own beside it, fed from the net that
#      clocks most of its sibling gates, in place of its present tap;
#   2. each clk leaf net whose registers all arrive more than LP_SKEW_WINDOW
#      before the latest register (the re-tapped branches left out) gets a
#      buffer of LP_SKEW_DELAY_CELL behind its driver, which delays them.
# The changed nets are routed again. Arrivals are read at the slow corner
# from this layout's extraction, without the derates of the constraints, as
# the project's clock check reads them; the figures go to the stage's report.

set skew_block [ord::get_db_block]
set ::skew_report [open [file join $::env(REPORTS_DIR) 5_route_clock_skew.rpt] w]
proc skew_say { text } {
  puts $text
  puts $::skew_report $text
  flush $::skew_report
}

# The derates of the stage's constraints, to set again after measuring. Hook
# scripts run inside a procedure, so what the procedures below share is global.
set ::skew_derates {}
set sdc_file [open $::env(RESULTS_DIR)/5_1_grt.sdc]
foreach line [split [read $sdc_file] "\n"] {
  if { [string match "set_timing_derate *" $line] } {
    lappend ::skew_derates $line
  }
}
close $sdc_file
if { [llength $::skew_derates] == 0 } {
  error "clock skew stage: no set_timing_derate in $::env(RESULTS_DIR)/5_1_grt.sdc"
}

proc skew_is_buffer { master } {
  set cells [get_lib_cells -quiet */[$master getName]]
  if { [llength $cells] == 0 } {
    return 0
  }
  set cell [lindex $cells 0]
  return [expr { [get_property $cell is_buffer] || [get_property $cell is_inverter] }]
}

# Register clock pins of clk, grouped by leaf net, with the gate above each
# leaf, walked from the port through buffers and clock gates. Returns a dict
# net -> {gate count earliest latest}. The clock net of every gate on the way
# is kept in ::skew_gate_nets.
proc skew_leaves {} {
  set block [ord::get_db_block]
  unset_timing_derate
  set leaves [dict create]
  set ::skew_gate_nets [dict create]
  set pending [list [list [[$block findBTerm clk] getNet] root]]
  set visited [dict create]
  while { [llength $pending] > 0 } {
    lassign [lindex $pending 0] net gate
    set pending [lrange $pending 1 end]
    if { [dict exists $visited [$net getName]] } {
      continue
    }
    dict set visited [$net getName] 1
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set pin [[$iterm getMTerm] getName]
      if { [$master isBlock] } {
        continue
      } elseif { [$master findMTerm GCLK] ne "NULL" && $pin eq "CLK" } {
        dict set ::skew_gate_nets [$inst getName] [$net getName]
        lappend pending [list [[$inst findITerm GCLK] getNet] [$inst getName]]
      } elseif { [skew_is_buffer $master] } {
        set output [$inst findITerm X]
        if { $output ne "NULL" && [$output getNet] ne "NULL" } {
          lappend pending [list [$output getNet] $gate]
        }
      } elseif { $pin eq "CLK" } {
        set arrival [get_property [get_pins "[$inst getName]/CLK"] arrival_max_rise]
        set name [$net getName]
        if { [dict exists $leaves $name] } {
          lassign [dict get $leaves $name] g count earliest latest
          dict set leaves $name [list $g [incr count] [expr { min($earliest, $arrival) }] [expr { max($latest, $arrival) }]]
        } else {
          dict set leaves $name [list $gate 1 $arrival $arrival]
        }
      }
    }
  }
  foreach line $::skew_derates {
    eval $line
  }
  return $leaves
}

# Timing reads an extraction through a SPEF file.
proc skew_extract {} {
  set spef [file join $::env(OBJECTS_DIR) clock_skew.spef]
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  read_spef $spef
}

proc skew_figures { stage leaves } {
  set earliest 1e9
  set latest -1e9
  set count 0
  dict for {name entry} $leaves {
    lassign $entry gate n first last
    incr count $n
    set earliest [expr { min($earliest, $first) }]
    set latest [expr { max($latest, $last) }]
  }
  skew_say [format "%s clk registers %d earliest %.3f latest %.3f skew %.3f ns" $stage $count $earliest $latest \
    [expr { $latest - $earliest }]]
}

skew_extract
set leaves [skew_leaves]
skew_figures before $leaves

# Gates to re-tap: instance and buffer cell, two words each. The new tap is
# the net that clocks most of the gate's siblings, the other clk gates in the
# module around the gate's own wrapper (u_settings_sync for the snapshot
# gate), and a tie stops the stage. The walk starts at the clk port, so a
# gate of that module on pclk is no sibling. A sibling on the gate's own net
# shares its late tap and is left out, as the statistics gate of the
# settings crossing is.
set retap_gates [dict create]
foreach {gate_name cell} $::env(LP_SKEW_RETAP) {
  if { [$skew_block findInst $gate_name] eq "NULL" } {
    error "clock skew stage: no gate $gate_name"
  }
  if { ![dict exists $::skew_gate_nets $gate_name] } {
    error "clock skew stage: $gate_name is no clock gate of the clk tree"
  }
  set levels [split $gate_name .]
  if { [llength $levels] < 3 } {
    error "clock skew stage: $gate_name has no module around its wrapper"
  }
  set scope "[join [lrange $levels 0 end-2] .]."
  set own_net [dict get $::skew_gate_nets $gate_name]
  set sibling_nets [dict create]
  set alongside {}
  dict for {other net_name} $::skew_gate_nets {
    if { $other eq $gate_name || [string first $scope $other] != 0 } {
      continue
    }
    if { $net_name eq $own_net } {
      lappend alongside $other
    } else {
      dict lappend sibling_nets $net_name $other
    }
  }
  if { [dict size $sibling_nets] == 0 } {
    error "clock skew stage: no sibling clk gates of $gate_name in $scope* off its own net $own_net"
  }
  set found {}
  set source_name ""
  set most 0
  set tied 0
  dict for {net_name gates} $sibling_nets {
    lappend found "$net_name ([join $gates {, }])"
    if { [llength $gates] > $most } {
      set source_name $net_name
      set most [llength $gates]
      set tied 0
    } elseif { [llength $gates] == $most } {
      set tied 1
    }
  }
  if { $tied } {
    error "clock skew stage: no net clocks more siblings of $gate_name than the others: [join $found {; }]"
  }
  skew_say "tap of $gate_name is $source_name, the clock net of [join [dict get $sibling_nets $source_name] {, }]"
  dict for {net_name gates} $sibling_nets {
    if { $net_name ne $source_name } {
      skew_say "  sibling on another net $net_name: [join $gates {, }]"
    }
  }
  if { [llength $alongside] > 0 } {
    skew_say "  left on its own net $own_net: [join $alongside {, }]"
  }
  dict set retap_gates $gate_name [list $source_name $cell]
}

# The latest register outside the re-tapped branches sets the window.
set top -1e9
dict for {name entry} $leaves {
  lassign $entry gate n first last
  if { ![dict exists $retap_gates $gate] } {
    set top [expr { max($top, $last) }]
  }
}

# A gate is re-tapped only where its branch ends after every other register,
# since a new tap moves its branch and is there to bring it earlier.
foreach gate_name [dict keys $retap_gates] {
  set branch_latest -1e9
  dict for {name entry} $leaves {
    lassign $entry gate n first last
    if { $gate eq $gate_name } {
      set branch_latest [expr { max($branch_latest, $last) }]
    }
  }
  if { $branch_latest <= $top } {
    skew_say [format "no retap of %s: its branch ends at %.3f ns, the other registers at %.3f ns" \
      $gate_name $branch_latest $top]
    dict unset retap_gates $gate_name
  }
}

set early_limit [expr { $top - $::env(LP_SKEW_WINDOW) }]
skew_say [format "window latest %.3f ns outside the re-tapped branches, leaves ending before %.3f ns are delayed" \
  $top $early_limit]

# Every placed cell is locked while the new buffers are legalised.
set skew_locked {}
foreach inst [$skew_block getInsts] {
  if { [$inst getPlacementStatus] eq "PLACED" } {
    lappend skew_locked $inst
    $inst setPlacementStatus LOCKED
  }
}
global_route -start_incremental
set rerouted {}

# 1. RE-TAPPED GATES
dict for {gate_name entry} $retap_gates {
  lassign $entry source_name cell
  set gate [$skew_block findInst $gate_name]
  set old_net [[$gate findITerm CLK] getNet]
  set source [$skew_block findNet $source_name]
  set buffer [insert_buffer -buffer_cell $cell -load_pins [get_pins $gate_name/CLK] \
                -buffer_name clkskew_tap -net_name clkskew_tap_net]
  set buffer [$skew_block findInst [get_full_name $buffer]]
  set input [$buffer findITerm A]
  $input disconnect
  $input connect $source
  [[$buffer findITerm X] getNet] setSigType CLOCK
  lappend rerouted $old_net $source
  skew_say "retap $gate_name from [$old_net getName] to $source_name by [$buffer getName] ($cell)"
}

# 2. DELAYED LEAVES
set delayed 0
dict for {name entry} $leaves {
  lassign $entry gate n first last
  if { $last >= $early_limit || [dict exists $retap_gates $gate] } {
    continue
  }
  set buffer [insert_buffer -buffer_cell $::env(LP_SKEW_DELAY_CELL) -net [get_nets $name] \
                -buffer_name clkskew_delay -net_name clkskew_delay_net]
  set buffer [$skew_block findInst [get_full_name $buffer]]
  [[$buffer findITerm X] getNet] setSigType CLOCK
  lappend rerouted [$skew_block findNet $name]
  incr delayed
  skew_say [format "delay %s (%d registers, %.3f to %.3f ns) by %s" $name $n $first $last [$buffer getName]]
}
skew_say "delayed leaves $delayed"

detailed_placement
foreach inst $skew_locked {
  $inst setPlacementStatus PLACED
}
check_placement

foreach net $rerouted {
  if { [$net getWire] ne "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
detailed_route {*}$::all_args

skew_extract
skew_figures after [skew_leaves]
close $::skew_report
