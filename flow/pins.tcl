source [file join [file dirname [info script]] stack.tcl]

set block [ord::get_db_block]
set ::dbu [$block getDbUnitsPerMicron]
set ::die [$block getDieArea]
set core [$block getCoreArea]
set plan [stack_plan]

proc to_microns { value } {
  return [expr { $value / double($::dbu) }]
}

# Port names matching the patterns, bus bits in index order.
proc port_list { args } {
  set names {}
  foreach pattern $args {
    set matched {}
    foreach port [get_ports $pattern] {
      lappend matched [get_name $port]
    }
    lappend names {*}[lsort -dictionary $matched]
  }
  return $names
}

# Spread the pins evenly over a span of one edge, centred in the span.
proc spread_pins { names edge low high layers } {
  set die $::die
  set count [llength $names]
  if { $count == 0 } {
    return
  }
  set step [expr { ($high - $low) / double($count) }]
  set index 0
  foreach name $names {
    set position [expr { $low + ($index + 0.5) * $step }]
    set layer [lindex $layers [expr { $index % [llength $layers] }]]
    switch $edge {
      west { set location [list [to_microns [$die xMin]] $position] }
      east { set location [list [to_microns [$die xMax]] $position] }
      south { set location [list $position [to_microns [$die yMin]]] }
      north { set location [list $position [to_microns [$die yMax]]] }
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    incr index
  }
}

set core_x [to_microns [$core xMin]]
set core_y [to_microns [$core yMin]]
lassign [dict get $plan left_channel] left_low left_high
lassign [dict get $plan right_channel] right_low right_high
lassign [dict get $plan band] band_low band_high

# WEST EDGE
spread_pins [port_list isp_l_*] west [expr { $core_y + $left_low }] [expr { $core_y + $left_high }] Metal3
spread_pins [port_list isp_r_*] west [expr { $core_y + $right_low }] [expr { $core_y + $right_high }] Metal3
spread_pins [port_list pt_in*] west [expr { $core_y + $band_low }] [expr { $core_y + $band_high }] Metal3

# EAST EDGE
# The output bus keeps the order of the input bus, so each bit runs straight
# across the band.
spread_pins [port_list rect_l_* pt_out* rect_r_*] east [expr { $core_y + $band_low }] [expr { $core_y + $band_high }] Metal3

# NORTH AND SOUTH EDGES, EAST THIRD
set east_low [expr { $core_x + [dict get $plan macro_east] + $::stack_side_halo }]
set east_high [to_microns [$core xMax]]
spread_pins [port_list feat_* pclk presetn apb_* irq] north $east_low $east_high {Metal2 Metal4}
spread_pins [port_list scan_in* scan_en test_mode clk rst_n scan_out*] south $east_low $east_high {Metal2 Metal4}

# Every port must have been placed by the lists above.
foreach bterm [$block getBTerms] {
  if { [$bterm getFirstPinPlacementStatus] eq "NONE" } {
    error "port [$bterm getName] has no place in the pin plan"
  }
}
