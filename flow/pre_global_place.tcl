source [file join $::env(FLOW_DIR) read_data_nets.tcl]

set held 0
foreach net [read_data_nets [ord::get_db_block]] {
  $net setDoNotTouch 1
  incr held
}
puts "SRAM read data nets held through global placement: $held"
