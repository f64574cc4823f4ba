# LAYOUT
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef
read_lef $platform/sg13g2_tech.lef
read_lef $platform/sg13g2_stdcell.lef
foreach lef $::env(SRAM_LEFS) {
  read_lef $lef
}
read_def $::env(EXTRACT_DEF)

# NETLIST
# Written from the DEF, because the flow's netlist leaves out the antenna
# diodes, whose pins the extraction loads. Only cells without signal pins
# (fill) are left out.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals [lmap pin [$master getMTerms] { if {[$pin getSigType] in {POWER GROUND}} continue; set pin }]
    if {![llength $signals]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(EXTRACT_NETLIST)

# EXTRACTION
# The kit's rules hold a single RC corner, so one extraction serves every
# timing corner. The cut resistances stay as the technology LEF gives them.
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(EXTRACT_RULES)
write_spef $::env(EXTRACT_SPEF)
