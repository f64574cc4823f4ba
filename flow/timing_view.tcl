foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_db $::env(VIEW_DB)
read_spef $::env(VIEW_SPEF)

# The output loads of the constraints are timed only once the SPEF is read
# after them, so it is read again.
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(VIEW_SPEF)

write_timing_model -library_name $::env(VIEW_LIBRARY) -cell_name $::env(VIEW_CELL) $::env(VIEW_FILE)
