read_db $::env(DB_FILE)
write_verilog -remove_cells {sg13g2_fill_* sg13g2_decap_* sg13g2_antennanp} $::env(NETLIST_FILE)
