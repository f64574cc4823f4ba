source [file join [file dirname [info script]] stack.tcl]

set target_utilization 0.52
set aspect_ratio 1.6
set die_margin_x 10.08                   ;# 21 sites
set die_margin_y 11.34                   ;# 3 rows
set scan_master sg13g2_sdfrbpq_1

# DESIGN
read_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
read_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef
foreach lef $::env(SRAM_LEFS) {
  read_lef $lef
}
foreach lib $::env(SLOW_LIBS) {
  read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design sumbawa_rect

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc master_area { master } {
  global dbu
  return [expr { [$master getWidth] * double([$master getHeight]) / ($dbu * $dbu) }]
}

# AREA
# Every flop is counted at the area of its scan twin, which replaces it
# after the floorplan.
set register_masters {}
foreach cell [all_registers -edge_triggered -cells] {
  dict set register_masters [get_property $cell ref_name] 1
}
set scan_area [master_area [$db findMaster $scan_master]]
set macro_area 0.0
set cell_area 0.0
set logic_cells 0
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] } {
    set macro_area [expr { $macro_area + [master_area $master] }]
    continue
  }
  if { [dict exists $register_masters [$master getName]] } {
    set cell_area [expr { $cell_area + $scan_area }]
    incr flops
  } else {
    set cell_area [expr { $cell_area + [master_area $master] }]
  }
  set lib_cell [get_lib_cells -quiet */[$master getName]]
  if { $lib_cell ne "" && ([get_property $lib_cell is_buffer] || [string match *tie* [$master getName]]) } {
    continue
  }
  incr logic_cells
}

# OUTLINE
# The core takes the target utilization at 1.6:1. Where the macro stack needs
# more height, the core keeps the height of the stack and the width shrinks.
lassign [list [$db findMaster $::stack_bank_master] [$db findMaster $::stack_store_master]] bank store
set bank_height [expr { [$bank getHeight] / double($dbu) }]
set store_height [expr { [$store getHeight] / double($dbu) }]
set stack_height [expr { 2 * $::stack_margin + 4 * $bank_height + 2 * $::stack_channel
                         + $::stack_gap + $store_height + $::stack_band }]
set core_area [expr { ($cell_area + $macro_area) / $target_utilization }]
set row_height 3.78
set site_width 0.48
set core_height [expr { max(sqrt($core_area / $aspect_ratio), $stack_height) }]
set core_height [expr { ceil($core_height / $row_height) * $row_height }]
set core_width [expr { round($core_area / $core_height / $site_width) * $site_width }]
set utilization [expr { ($cell_area + $macro_area) / ($core_width * $core_height) }]

set die_width [expr { $core_width + 2 * $die_margin_x }]
set die_height [expr { $core_height + 2 * $die_margin_y }]
set out [open $::env(OUTLINE_FILE) w]
puts $out "# cells without buffers and ties: $logic_cells"
puts $out "# flops: $flops"
puts $out [format "# cell area at scan: %.0f um2, macro area: %.0f um2" $cell_area $macro_area]
puts $out [format "# core %.2f x %.2f um, ratio %.3f, utilization %.2f%%, stack height %.2f um" \
  $core_width $core_height [expr { $core_width / $core_height }] [expr { 100 * $utilization }] $stack_height]
puts $out [format "export DIE_AREA = 0 0 %.2f %.2f" $die_width $die_height]
puts $out [format "export CORE_AREA = %.2f %.2f %.2f %.2f" $die_margin_x $die_margin_y \
  [expr { $die_margin_x + $core_width }] [expr { $die_margin_y + $core_height }]]
puts $out [format "export FLOORPLAN_UTILIZATION = %.4f" $utilization]
close $out
