# MACRO STACK
set ::stack_bank_master RM_IHPSG13_1P_512x64_c2_bm_bist
set ::stack_store_master RM_IHPSG13_1P_256x64_c2_bm_bist
set ::stack_margin 10.0                 ;# outer macros to core edge
set ::stack_channel 120.0               ;# bank channel between facing pin edges
set ::stack_gap 10.0                    ;# store row to left inner row
set ::stack_column_gap 30.0             ;# between the two columns, a north-south routing channel
set ::stack_band 356.0                  ;# least height of the central band
set ::stack_pin_halo 10.0               ;# cells to a macro pin edge
set ::stack_side_halo 20.0              ;# cells to other macro edges

proc stack_instances { master_name } {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] getName] eq $master_name } {
      lappend found $inst
    }
  }
  return [lsort -dictionary -command stack_compare_names $found]
}

proc stack_compare_names { a b } {
  return [string compare -nocase [$a getName] [$b getName]]
}

proc stack_snap { value step } {
  return [expr { round($value / $step) * $step }]
}

# Returns a dict of slot -> {x y orient} in microns, core coordinates,
# and the band and channel spans.
proc stack_plan { } {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set bank [$db findMaster $::stack_bank_master]
  set store [$db findMaster $::stack_store_master]
  set width [expr { [$bank getWidth] / double($dbu) }]
  set bank_height [expr { [$bank getHeight] / double($dbu) }]
  set store_height [expr { [$store getHeight] / double($dbu) }]

  set core [$block getCoreArea]
  set core_height [expr { ([$core yMax] - [$core yMin]) / double($dbu) }]
  set row [lindex [$block getRows] 0]
  set site [$row getSite]
  set site_width [expr { [$site getWidth] / double($dbu) }]
  set row_height [expr { [$site getHeight] / double($dbu) }]

  set x_west [stack_snap $::stack_margin $site_width]
  set x_east [stack_snap [expr { $::stack_margin + $width + $::stack_column_gap }] $site_width]

  # South group from the bottom edge, north group from the top edge. The
  # central band takes whatever height is left.
  set y_r10 [stack_snap $::stack_margin $row_height]
  set y_r00 [expr { ceil(($y_r10 + $bank_height + $::stack_channel) / $row_height) * $row_height }]
  set y_l00 [expr { floor(($core_height - $::stack_margin - $bank_height) / $row_height) * $row_height }]
  set y_l10 [expr { floor(($y_l00 - $::stack_channel - $bank_height) / $row_height) * $row_height }]
  set y_fs [expr { floor(($y_l10 - $::stack_gap - $store_height) / $row_height) * $row_height }]

  set plan [dict create]
  dict set plan L00 [list $x_west $y_l00 R0 bank]
  dict set plan L01 [list $x_east $y_l00 R0 bank]
  dict set plan L10 [list $x_west $y_l10 MX bank]
  dict set plan L11 [list $x_east $y_l10 MX bank]
  dict set plan FS0 [list $x_west $y_fs R0 store]
  dict set plan FS1 [list $x_east $y_fs R0 store]
  dict set plan R00 [list $x_west $y_r00 R0 bank]
  dict set plan R01 [list $x_east $y_r00 R0 bank]
  dict set plan R10 [list $x_west $y_r10 MX bank]
  dict set plan R11 [list $x_east $y_r10 MX bank]

  dict set plan left_channel [list [expr { $y_l10 + $bank_height }] $y_l00]
  dict set plan right_channel [list [expr { $y_r10 + $bank_height }] $y_r00]
  dict set plan band [list [expr { $y_r00 + $bank_height }] $y_fs]
  dict set plan macro_east [expr { $x_east + $width }]
  dict set plan bank_size [list $width $bank_height]
  dict set plan store_size [list $width $store_height]
  return $plan
}

# Banks in name order: the first four are the left camera's, the next four
# the right camera's. Within a camera, banks 0 and 1 take the outer row.
proc stack_assignment { } {
  set banks [stack_instances $::stack_bank_master]
  set stores [stack_instances $::stack_store_master]
  if { [llength $banks] != 8 || [llength $stores] != 2 } {
    error "expected 8 banks and 2 stores, found [llength $banks] and [llength $stores]"
  }
  set slots {L00 L01 L10 L11 R00 R01 R10 R11}
  set assignment [dict create]
  foreach slot $slots inst $banks {
    dict set assignment $slot $inst
  }
  dict set assignment FS0 [lindex $stores 0]
  dict set assignment FS1 [lindex $stores 1]
  return $assignment
}
