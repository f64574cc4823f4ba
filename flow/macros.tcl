source [file join [file dirname [info script]] stack.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set plan [stack_plan]
set assignment [stack_assignment]

# MACRO PLACEMENT
dict for {slot inst} $assignment {
  lassign [dict get $plan $slot] x y orient kind
  set x_dbu [expr { [$core xMin] + round($x * $dbu) }]
  set y_dbu [expr { [$core yMin] + round($y * $dbu) }]
  $inst setOrient $orient
  $inst setLocation $x_dbu $y_dbu
  $inst setPlacementStatus FIRM
  puts "macro $slot [$inst getName] at [format %.2f $x] [format %.2f $y] $orient"
}

# HALOS
# A blockage covers each macro and its keep-out: 10 um on the pin edge, which
# faces down for R0 and up for MX, and 20 um on the other three edges.
foreach inst [dict values $assignment] {
  set box [$inst getBBox]
  set pin_halo [expr { round($::stack_pin_halo * $dbu) }]
  set side_halo [expr { round($::stack_side_halo * $dbu) }]
  if { [$inst getOrient] eq "R0" } {
    set below $pin_halo
    set above $side_halo
  } else {
    set below $side_halo
    set above $pin_halo
  }
  set x_low [expr { max([$box xMin] - $side_halo, [$core xMin]) }]
  set y_low [expr { max([$box yMin] - $below, [$core yMin]) }]
  set x_high [expr { min([$box xMax] + $side_halo, [$core xMax]) }]
  set y_high [expr { min([$box yMax] + $above, [$core yMax]) }]
  odb::dbBlockage_create $block $x_low $y_low $x_high $y_high
}
