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

# NOMINAL DELAYS
# Every arc of the view is written without derates, and the chip applies its
# own. The view SDC already lacks them; they are cleared here as well, since
# the timer otherwise derates the check arcs but not the delay arcs.
unset_timing_derate

write_timing_model -library_name $::env(VIEW_LIBRARY) -cell_name $::env(VIEW_CELL) $::env(VIEW_FILE)
