source [file join $::env(FLOW_DIR) capture.tcl]
source [file join $::env(FLOW_DIR) scan_stitch.tcl]
