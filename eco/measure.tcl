# LAYOUT AND ONE CORNER
foreach lib $::env(MEASURE_LIBS) {
    read_liberty $lib
}
read_db $::env(MEASURE_DB)

set ::clock_tree_built 1
read_sdc $::env(MEASURE_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(MEASURE_SPEF)

set report [open $::env(MEASURE_REPORT) w]
set block [ord::get_db_block]
set slew_limit $::env(MEASURE_SLEW_LIMIT)
set hold_window $::env(MEASURE_HOLD_WINDOW)

# SUMMARY
puts $report "corner $::env(MEASURE_CORNER)"
puts $report [format "setup_wns %.4f" [expr {[sta::worst_slack_cmd max] * 1e9}]]
puts $report [format "setup_tns %.4f" [expr {[sta::total_negative_slack_cmd max] * 1e9}]]
puts $report [format "hold_wns %.4f" [expr {[sta::worst_slack_cmd min] * 1e9}]]
puts $report [format "hold_tns %.4f" [expr {[sta::total_negative_slack_cmd min] * 1e9}]]

# FILTER MULTIPLIERS
# Their first stage was the longest logic as placed, so slew buffers on its
# operand nets are watched here.
set first_stage {}
foreach pin [get_pins -hierarchical {*_product*/D}] {
    if {[string match {u_ekf.g_mul*} [get_full_name $pin]]} {
        lappend first_stage $pin
    }
}
if {[llength $first_stage] == 0} {
    error "no first-stage registers of the filter multipliers"
}
set worst ""
foreach path_end [find_timing_paths -to $first_stage -path_delay max -group_path_count 1 -endpoint_path_count 1] {
    set worst [get_property $path_end slack]
}
if {$worst eq ""} {
    error "no setup path into the filter multipliers"
}
puts $report [format "multiplier_setup %.4f" $worst]

# NET CLASSES
# A net falls in the first class that fits, in this order.
proc net_class {net_name} {
    set db_net [[ord::get_db_block] findNet $net_name]
    if {$db_net eq "NULL"} {
        return port
    }
    if {[llength [$db_net getBTerms]] > 0} {
        return port
    }
    set loads 0
    set reset_pins 0
    set scan_pins 0
    set macro 0
    foreach iterm [$db_net getITerms] {
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock]} {
            set macro 1
        }
        if {[$iterm isInputSignal]} {
            incr loads
            set pin [[$iterm getMTerm] getName]
            if {$pin eq "RESET_B"} {
                incr reset_pins
            }
            if {$pin eq "SCE"} {
                incr scan_pins
            }
        }
    }
    if {$macro} {
        return sram_pin
    }
    if {$scan_pins > 0 && 2 * $scan_pins >= $loads} {
        return scan_enable_tree
    }
    if {$reset_pins > 0 && 2 * $reset_pins >= $loads} {
        return reset_tree
    }
    if {$loads >= 8} {
        return high_fanout
    }
    set box [$db_net getTermBBox]
    set span [expr {([$box xMax] - [$box xMin] + [$box yMax] - [$box yMin]) / 1000.0}]
    if {$span > 300.0} {
        return long_net
    }
    return other
}

# SLEW
# Every pin over the limit, counted once per net by its worst pin.
set slew_rows {}
with_output_to_variable text {report_check_types -max_slew -violators -digits 4 -no_line_splits}
foreach line [split $text "\n"] {
    if {[llength $line] >= 4 && [string is double -strict [lindex $line 1]] && [string is double -strict [lindex $line 3]]} {
        lappend slew_rows $line
    }
}
set net_slew [dict create]
foreach row $slew_rows {
    lassign $row pin_name limit slew
    if {$limit > $slew_limit + 1e-6} {
        continue
    }
    set pins [get_pins -quiet $pin_name]
    if {[llength $pins] == 0} {
        set net_name [get_full_name [get_nets -of_objects [get_ports $pin_name]]]
    } else {
        set net_name [get_full_name [get_nets -of_objects $pins]]
    }
    if {![dict exists $net_slew $net_name] || [dict get $net_slew $net_name] < $slew} {
        dict set net_slew $net_name $slew
    }
}
set slew_classes [dict create]
dict for {net_name slew} $net_slew {
    set class [net_class $net_name]
    dict incr slew_classes $class
    puts $report [format "slew_net %s %s %.3f" $class $net_name $slew]
}
puts $report "slew_pins_over [llength $slew_rows]"
puts $report "slew_nets_over [dict size $net_slew]"
foreach class {port sram_pin scan_enable_tree reset_tree high_fanout long_net other} {
    puts $report "slew_class $class [expr {[dict exists $slew_classes $class] ? [dict get $slew_classes $class] : 0}]"
}

# HOLD
# Endpoints that miss, and those within the window above zero, which the
# repair's margin takes in.
set hold_classes [dict create]
set near_classes [dict create]
set hold_count 0
set near_count 0
foreach path_end [find_timing_paths -path_delay min -group_path_count 1000000 -endpoint_path_count 1 -slack_max $hold_window] {
    set slack [get_property $path_end slack]
    set end_pin [get_property $path_end endpoint]
    set start_pin [get_property $path_end startpoint]
    set end_clock [get_property $path_end endpoint_clock]
    set start_clock [get_property $path_end startpoint_clock]
    set end_name [get_full_name $end_pin]
    set start_name [get_full_name $start_pin]
    if {![get_property $end_pin is_port] && [get_property $end_pin lib_pin_name] eq "RESET_B"} {
        set class reset_removal
    } elseif {[get_property $end_pin is_port] || [get_property $start_pin is_port]} {
        set class port_register
    } elseif {[string match RM_IHPSG13_* [get_property [get_property $end_pin instance] ref_name]]} {
        set class sram_input
    } elseif {[get_property $end_pin lib_pin_name] eq "SCD"} {
        set class scan_path
    } elseif {$start_clock ne "" && $end_clock ne "" && [get_name $start_clock] ne [get_name $end_clock]} {
        set class crossing
    } else {
        set class register
    }
    if {$slack < 0.0} {
        dict incr hold_classes $class
        incr hold_count
        puts $report [format "hold_end %s %s %.4f from %s" $class $end_name $slack $start_name]
    } else {
        dict incr near_classes $class
        incr near_count
        puts $report [format "hold_near %s %s %.4f from %s" $class $end_name $slack $start_name]
    }
}
puts $report "hold_ends_short $hold_count"
puts $report "hold_ends_within_window $near_count $hold_window"
foreach class {sram_input port_register scan_path reset_removal crossing register} {
    set short [expr {[dict exists $hold_classes $class] ? [dict get $hold_classes $class] : 0}]
    set near [expr {[dict exists $near_classes $class] ? [dict get $near_classes $class] : 0}]
    puts $report "hold_class $class $short $near"
}
close $report
