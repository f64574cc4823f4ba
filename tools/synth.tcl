set out $::env(SYNTH_OUT)
file mkdir $out

set_thread_count $::env(SYNTH_THREADS)

# LIBRARIES
# The standard cells come first because the first library sets the time unit.
foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}
foreach lef $::env(SYNTH_LEFS) {
  read_lef $lef
}
set_dont_use $::env(SYNTH_DONT_USE)

# SOURCES
set parameters {}
foreach parameter $::env(SYNTH_PARAMETERS) {
  lappend parameters -parameter $parameter
}
read_rtl -top $::env(SYNTH_TOP) -unit_per_file {*}$parameters $::env(SYNTH_FILES)

# REGISTERS
# Registers keep their names, polarity and number, so that the netlist pairs
# with the RTL register by register and the layout sees every scan flop.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# CONSTRAINTS
read_sdc -read_dir $::env(SYNTH_SDC_DIR) $::env(SYNTH_SDC)
set_dont_touch [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"]

# BUILD
synthesize -stages $out/stages
write_hints $out/stages

# RESULTS
write_netlist -noattr $out/$::env(SYNTH_TOP).v
report_results > $out/results.rpt
report_cell_usage -flat > $out/cells.rpt
report_design_area > $out/area.rpt
report_self_check > $out/self_check.rpt
