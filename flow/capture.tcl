# SRAM read data goes straight into capture flops, and the read path leaves
# about 1 ns, so each capture flop is moved next to its A_DOUT pin, just
# outside the keep-out of the pin edge. Detailed placement legalizes them.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set keepout [expr { round(10.0 * $dbu) }]
set moved 0

foreach macro [$block getInsts] {
  if { ![[$macro getMaster] isBlock] } {
    continue
  }
  set box [$macro getBBox]
  set pins_down [expr { [$macro getOrient] eq "R0" }]
  set index 0
  set captures {}
  foreach iterm [$macro getITerms] {
    if { ![string match A_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL" } {
      continue
    }
    set loads {}
    foreach load [[$iterm getNet] getITerms] {
      if { $load ne $iterm } {
        lappend loads $load
      }
    }
    set load [lindex $loads 0]
    if { [llength $loads] != 1 || [[$load getMTerm] getName] ne "D" } {
      continue
    }
    lassign [$iterm getAvgXY] found pin_x pin_y
    lappend captures [list $pin_x [$load getInst]]
  }

  # Two rows of flops along the pin edge, alternating, in pin order.
  foreach capture [lsort -integer -index 0 $captures] {
    lassign $capture pin_x flop
    set width [[$flop getMaster] getWidth]
    set offset [expr { $keepout + ($index % 2 + 1) * $row_height }]
    if { $pins_down } {
      set y [expr { [$box yMin] - $offset }]
    } else {
      set y [expr { [$box yMax] + $offset - $row_height }]
    }
    $flop setLocation [expr { $pin_x - $width / 2 }] $y
    $flop setPlacementStatus PLACED
    incr index
    incr moved
  }
}
puts "capture flops moved to their SRAM pins: $moved"

# Release the read data nets that the pre-placement hook held.
source [file join $::env(FLOW_DIR) read_data_nets.tcl]
foreach net [read_data_nets $block] {
  $net setDoNotTouch 0
}
