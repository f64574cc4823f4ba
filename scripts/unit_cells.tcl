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
read_verilog $::env(UNIT_NETLIST)
link_design $::env(UNIT_TOP)

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# COUNTS
# Counted as the outline counts the whole block: buffers and ties aside, and
# every flop at the area of its scan twin.
set register_masters {}
foreach cell [all_registers -edge_triggered -cells] {
  dict set register_masters [get_property $cell ref_name] 1
}
set scan [$db findMaster $scan_master]
set scan_area [expr { [$scan getWidth] * double([$scan getHeight]) / ($dbu * $dbu) }]
set cells 0
set flops 0
set macros 0
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] } {
    incr macros
    continue
  }
  if { [dict exists $register_masters [$master getName]] } {
    set area [expr { $area + $scan_area }]
    incr flops
  } else {
    set area [expr { $area + [$master getWidth] * double([$master getHeight]) / ($dbu * $dbu) }]
  }
  set lib_cell [get_lib_cells -quiet */[$master getName]]
  if { $lib_cell ne "" && ([get_property $lib_cell is_buffer] || [string match *tie* [$master getName]]) } {
    continue
  }
  incr cells
}

set out [open $::env(UNIT_CELLS) w]
puts $out [format "unit %s cells %d flops %d area_um2 %.1f macros %d" $::env(UNIT_TOP) $cells $flops $area $macros]
close $out
