set ::block [ord::get_db_block]
set block $::block
set dbu [$block getDbUnitsPerMicron]
set strip_height [expr { round(40.0 * $dbu) }]
set domain_chains {clk {0 1 2 3 4 5 6} pclk {7}}
set ::first_stage_names $::env(SCAN_FIRST_STAGE_NAMES)

# The clock port behind a clock pin, through clock gates and buffers.
proc clock_port { iterm } {
  for { set depth 0 } { $depth < 32 } { incr depth } {
    set net [$iterm getNet]
    if { $net eq "NULL" } {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] eq "INPUT" } {
        return [$bterm getName]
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
    } elseif { [get_property [get_lib_cells */[$master getName]] is_buffer] } {
      foreach candidate [$inst getITerms] {
        if { [$candidate isInputSignal] } {
          set iterm $candidate
        }
      }
    } else {
      error "scan stitch: clock of [[$iterm getInst] getName] passes through [$inst getName] ([$master getName])"
    }
  }
  return ""
}

proc net_of_output { iterm name } {
  set net [$iterm getNet]
  if { $net eq "NULL" } {
    set net [odb::dbNet_create $::block $name]
    $iterm connect $net
  }
  return $net
}

# Cells left driving nothing once a scan output is taken off its tie.
proc remove_dead_drivers { net } {
  while { $net ne "NULL" && [llength [$net getBTerms]] == 0 && [llength [$net getITerms]] == 1 } {
    set driver [lindex [$net getITerms] 0]
    set inst [$driver getInst]
    set next "NULL"
    foreach iterm [$inst getITerms] {
      if { [$iterm isInputSignal] && [$iterm getNet] ne "NULL" } {
        set next [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $next
  }
}

# A buffer between a scan port and the chain, as every other port has one.
# The port placer ran before the chains existed, so these ports got none.
proc buffer_port { bterm input_net output_net } {
  set master [[ord::get_db] findMaster sg13g2_buf_2]
  set name "[string map {[ _ ] {}} [$bterm getName]]_buffer"
  set buffer [odb::dbInst_create $::block $master $name]
  [$buffer findITerm A] connect $input_net
  [$buffer findITerm X] connect $output_net
  set core [$::block getCoreArea]
  set pin [$bterm getBBox]
  set x [expr { ([$pin xMin] + [$pin xMax]) / 2 }]
  set y [expr { ([$pin yMin] + [$pin yMax]) / 2 }]
  set x [expr { min(max($x, [$core xMin]), [$core xMax] - [$master getWidth]) }]
  set y [expr { min(max($y, [$core yMin]), [$core yMax] - [$master getHeight]) }]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}

proc is_first_stage { inst } {
  set name [string map {\\ ""} [$inst getName]]
  foreach part $::first_stage_names {
    if { [string first $part $name] >= 0 } {
      return 1
    }
  }
  return 0
}

# FLOPS BY DOMAIN
set domains [dict create]
foreach inst [$block getInsts] {
  if { ![string match sg13g2_sdfrbpq* [[$inst getMaster] getName]] } {
    continue
  }
  set port [clock_port [$inst findITerm CLK]]
  if { ![dict exists $domain_chains $port] } {
    error "scan stitch: [$inst getName] is clocked from '$port', which has no chain"
  }
  lassign [$inst getLocation] x y
  set strip [expr { $y / $strip_height }]
  set key [expr { $strip % 2 == 0 ? $x : -$x }]
  dict lappend domains $port [list $strip $key $inst]
}

# The names of the synchronizer stages come from the RTL. Stop if a rename
# leaves none to find, since no chain could then be kept off them.
set first_stages 0
dict for {port entries} $domains {
  foreach entry $entries {
    incr first_stages [is_first_stage [lindex $entry 2]]
  }
}
if { $first_stages == 0 } {
  error "scan stitch: no flop matches the synchronizer first stage names $::first_stage_names"
}
puts "scan stitch: $first_stages synchronizer first stages kept off the chain ends"

# STITCH
# Each domain's flops are ordered in a serpentine over horizontal strips and
# cut into chains of equal length.
dict for {port chains} $domain_chains {
  set ordered {}
  set entries [lsort -integer -index 0 [lsort -integer -index 1 [dict get $domains $port]]]
  foreach entry $entries {
    lappend ordered [lindex $entry 2]
  }

  set count [llength $ordered]
  set chain_count [llength $chains]
  set start 0
  foreach chain $chains {
    set length [expr { ($count - $start) / $chain_count }]
    incr chain_count -1
    set flops [lrange $ordered $start [expr { $start + $length - 1 }]]
    incr start $length

    # A chain must not end on a synchronizer's first stage.
    set last [expr { [llength $flops] - 1 }]
    for { set index $last } { $index >= 0 && [is_first_stage [lindex $flops $index]] } { incr index -1 } {}
    if { $index < 0 } {
      error "scan stitch: chain $chain holds only synchronizer first stages"
    }
    if { $index != $last } {
      set moved [lindex $flops $index]
      set flops [lreplace $flops $index $index]
      lappend flops $moved
    }

    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set port_net [$scan_in getNet]
    if { $port_net eq "NULL" } {
      set port_net [odb::dbNet_create $block "scan_in\[$chain\]"]
      $scan_in connect $port_net
    }
    set previous [odb::dbNet_create $block "scan_chain_${chain}_in"]
    buffer_port $scan_in $port_net $previous
    foreach inst $flops {
      [$inst findITerm SCD] connect $previous
      set previous [net_of_output [$inst findITerm Q] "scan_chain_${chain}_[llength $flops]_[$inst getId]"]
    }

    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set old [$scan_out getNet]
    if { $old ne "NULL" } {
      $scan_out disconnect
      remove_dead_drivers $old
    }
    set port_net [odb::dbNet_create $block "scan_chain_${chain}_out"]
    $scan_out connect $port_net
    buffer_port $scan_out $previous $port_net
    puts "scan chain $chain on $port: [llength $flops] flops, last [[lindex $flops end] getName]"
  }
}

# The port buffers join the supplies by the grid's connection rules.
global_connect
