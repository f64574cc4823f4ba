# BASE LAYOUT AT TWO CORNERS
define_corners slow fast
foreach lib $::env(ECO_SLOW_LIBS) {
    read_liberty -corner slow $lib
}
foreach lib $::env(ECO_FAST_LIBS) {
    read_liberty -corner fast $lib
}
read_db $::env(ECO_BASE_DB)
source $::env(PLATFORM_DIR)/setRC.tcl

set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]

# Both sign-off modes hold test_mode constant, so its paths into the APB
# registers, which miss at the core period, must not steer the repair.
set_case_analysis 0 [get_ports test_mode]

# The base's extraction, scaled as sign-off scales it for each corner.
read_spef -corner slow $::env(ECO_SLOW_SPEF)
read_spef -corner fast $::env(ECO_FAST_SPEF)

set block [ord::get_db_block]
set report [open $::env(ECO_REPORT) w]

proc worst_slack {min_max corner} {
    set worst ""
    foreach path_end [find_timing_paths -path_delay $min_max -scenes $corner -group_path_count 1 -endpoint_path_count 1] {
        set slack [get_property $path_end slack]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    if {$worst eq ""} {
        error "no $min_max path at the $corner corner"
    }
    return $worst
}

proc write_figures {report stage} {
    with_output_to_variable slews {report_check_types -max_slew -violators -no_line_splits}
    set over 0
    foreach line [split $slews "\n"] {
        if {[llength $line] >= 4 && [string is double -strict [lindex $line 1]] && [lindex $line end] eq "(VIOLATED)"} {
            incr over
        }
    }
    foreach corner {slow fast} {
        puts $report "$stage setup_wns_$corner [worst_slack max $corner]"
        puts $report "$stage hold_wns_$corner [worst_slack min $corner]"
    }
    puts $report "$stage slew_pins_over $over"
    flush $report
}

write_figures $report before

# FROZEN OBJECTS
# Clock nets and the cells that drive them stay as built. Macros and pins
# are fixed in the base already.
set clock_nets 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    set_dont_touch [get_nets [$net getName]]
    incr clock_nets
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set_dont_touch [get_cells [[$iterm getInst] getName]]
        }
    }
}
puts $report "frozen clock_nets $clock_nets"

# Every standard cell of the base is locked while the repair places its own
# cells, so that only new and resized cells move.
remove_fillers
set base_cells {}
set base_names [dict create]
foreach inst [$block getInsts] {
    dict set base_names [$inst getName] 1
    if {[$inst getPlacementStatus] eq "PLACED"} {
        lappend base_cells $inst [$inst getMaster] [$inst getLocation]
        $inst setPlacementStatus LOCKED
    }
}
puts $report "base standard_cells [expr {[llength $base_cells] / 3}]"

# REPAIR
global_route -start_incremental

# Slew is repaired under the limit by a margin for the rerouted wires, which
# the repair can only estimate.
repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_SLEW_MARGIN)

# Hold keeps a margin over the new uncertainty, since sign-off's fast corner
# has read a few ps less than this session on the SRAM inputs.
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) {*}$::env(ECO_HOLD_ARGS)

write_figures $report repaired
detailed_placement
foreach {inst master location} $base_cells {
    $inst setPlacementStatus PLACED
}
check_placement

# ROUTING
# Nets whose pins moved lose their wires and are routed again.
set moved 0
set resized 0
foreach {inst master location} $base_cells {
    set changed 0
    if {[$inst getMaster] ne $master} {
        incr resized
        set changed 1
    }
    if {[$inst getLocation] ne $location} {
        incr moved
        set changed 1
    }
    if {$changed} {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
    }
}
global_route -end_incremental
detailed_route {*}$::env(ECO_ROUTE_ARGS)

# FILL AND SUPPLIES
filler_placement $::env(ECO_FILL_CELLS)
global_connect
check_placement

set added 0
foreach inst [$block getInsts] {
    if {![dict exists $base_names [$inst getName]] && ![string match sg13g2_fill_* [[$inst getMaster] getName]]} {
        incr added
    }
}
puts $report "changed cells_resized $resized"
puts $report "changed cells_moved $moved"
puts $report "changed cells_added $added"
close $report

write_db $::env(ECO_OUT_DB)
write_sdc $::env(ECO_OUT_SDC)
