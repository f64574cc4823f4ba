read_db $::env(DB_FILE)
set block [ord::get_db_block]

# The RTL ties the scan outputs low, so they are left out of the comparison.
foreach bterm [$block getBTerms] {
  if { [string match scan_out* [$bterm getName]] } {
    $bterm disconnect
    odb::dbBTerm_destroy $bterm
  }
}
write_verilog -remove_cells {sg13g2_fill_* sg13g2_decap_* sg13g2_antennanp} $::env(NETLIST_FILE)
