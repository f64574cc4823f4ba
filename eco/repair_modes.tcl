# DERIVATIVE LAYOUT, BOTH MODES AT TWO CORNERS
# The functional constraints make rst_n a false path for hold, and its
# removal into the core reset synchronizer is timed only in shift mode. The
# repair therefore sees both modes at once, each at the slow and fast corner,
# with the test controls held as sign-off holds them.
foreach lib [concat $::env(ECO_SLOW_LIBS) $::env(ECO_FAST_LIBS)] {
    read_liberty $lib
}
read_db $::env(ECO_START_DB)
source $::env(PLATFORM_DIR)/setRC.tcl

set ::clock_tree_built 1
set ::env(TEST_CONTROLS) held
set_mode func
read_sdc $::env(ECO_FUNC_SDC)
set_propagated_clock [all_clocks]
set_mode shift
read_sdc $::env(ECO_SHIFT_SDC)
set_propagated_clock [all_clocks]

# The start layout's extraction, scaled as sign-off scales it for each corner.
read_spef -name slow $::env(ECO_SLOW_SPEF)
read_spef -name fast $::env(ECO_FAST_SPEF)
set scenes {func_slow func_fast shift_slow shift_fast}
define_scene func_slow -mode func -liberty $::env(ECO_SLOW_LIBS) -spef slow
define_scene func_fast -mode func -liberty $::env(ECO_FAST_LIBS) -spef fast
define_scene shift_slow -mode shift -liberty $::env(ECO_SLOW_LIBS) -spef slow
define_scene shift_fast -mode shift -liberty $::env(ECO_FAST_LIBS) -spef fast

set block [ord::get_db_block]
set report [open $::env(ECO_REPORT) w]

proc worst_slack {min_max scene} {
    set worst ""
    foreach path_end [find_timing_paths -path_delay $min_max -scenes $scene -group_path_count 1 -endpoint_path_count 1] {
        set slack [get_property $path_end slack]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    if {$worst eq ""} {
        error "no $min_max path in scene $scene"
    }
    return $worst
}

proc slew_pins_over {scene} {
    with_output_to_variable slews {report_check_types -max_slew -violators -no_line_splits -scenes $scene}
    set over 0
    foreach line [split $slews "\n"] {
        if {[llength $line] >= 4 && [string is double -strict [lindex $line 1]] && [lindex $line end] eq "(VIOLATED)"} {
            incr over
        }
    }
    return $over
}

proc write_figures {report stage scenes} {
    foreach scene $scenes {
        puts $report "$stage setup_wns_$scene [worst_slack max $scene]"
        puts $report "$stage hold_wns_$scene [worst_slack min $scene]"
        puts $report "$stage slew_pins_over_$scene [slew_pins_over $scene]"
    }
    flush $report
}

write_figures $report before $scenes

# FROZEN OBJECTS
# Clock nets, the skew stage's buffers among them, and the cells that drive
# them stay as built. Macros and pins are fixed in the layout already.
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

# Every standard cell of the start layout is locked while the repair places
# its own cells, so that only new and resized cells move.
remove_fillers
set start_cells {}
set start_names [dict create]
foreach inst [$block getInsts] {
    dict set start_names [$inst getName] 1
    if {[$inst getPlacementStatus] eq "PLACED"} {
        lappend start_cells $inst [$inst getMaster] [$inst getLocation]
        $inst setPlacementStatus LOCKED
    }
}
puts $report "start standard_cells [expr {[llength $start_cells] / 3}]"

# REPAIR
global_route -start_incremental

# Slew is repaired under the limit by a margin for the rerouted wires, which
# the repair can only estimate.
repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_SLEW_MARGIN)

# Hold keeps a margin over the new uncertainty, since the start layout's
# extraction is read again after routing and may give a few ps less.
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) {*}$::env(ECO_HOLD_ARGS)

write_figures $report repaired $scenes
detailed_placement
foreach {inst master location} $start_cells {
    $inst setPlacementStatus PLACED
}
check_placement

# ROUTING
# Nets whose pins moved lose their wires and are routed again.
set moved 0
set resized 0
foreach {inst master location} $start_cells {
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
    if {![dict exists $start_names [$inst getName]] && ![string match sg13g2_fill_* [[$inst getMaster] getName]]} {
        incr added
    }
}
puts $report "changed cells_resized $resized"
puts $report "changed cells_moved $moved"
puts $report "changed cells_added $added"
close $report

write_db $::env(ECO_OUT_DB)
set_mode func
write_sdc $::env(ECO_OUT_SDC)
