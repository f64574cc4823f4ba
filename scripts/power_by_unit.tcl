set out_dir $::env(POWER_DIR)

# DESIGN
foreach lib $::env(POWER_LIBS) {
  read_liberty $lib
}
foreach lef $::env(POWER_LEFS) {
  read_lef $lef
}
read_def $::env(POWER_DEF)
set block [ord::get_db_block]

# PARASITICS
read_spef $::env(POWER_SPEF)
set_cmd_units -time ns -capacitance pF -resistance kOhm

# PORTS
# The functional mode's port environment, without its clocks: an SDC clock
# would be ideal up to the register pins and hide the tree's slews.
foreach port [get_ports *] {
  switch [get_property $port direction] {
    input { set_driving_cell -lib_cell sg13g2_buf_4 -pin X $port }
    output { set_load 0.020 $port }
  }
}

# ACTIVITY
# The activity file holds one density (transitions per second) and duty per
# pin or port, named with dots for the hierarchy divider. Only its table is
# read, and the densities are given here in transitions per ns.
set activity_file [open $::env(POWER_ACTIVITY)]
while { [gets $activity_file line] >= 0 } {
  if { [regexp {^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$} $line -> name density duty] } {
    set activity([string map {\\ {}} $name]) [list $density $duty]
  }
}
close $activity_file
puts "activity entries [array size activity]"

proc plain_name { object } {
  return [string map {\\ {} / .} [get_full_name $object]]
}

set annotated 0
set pin_count 0
foreach pin [get_pins -hierarchical *] {
  incr pin_count
  set name [plain_name $pin]
  if { [info exists activity($name)] } {
    lassign $activity($name) density duty
    set_power_activity -pins $pin -density [expr { $density * 1e-9 }] -duty $duty
    incr annotated
    if { $density > 0 } {
      set probe $pin
    }
  }
}
foreach port [get_ports *] {
  set name [plain_name $port]
  if { [get_property $port direction] eq "input" && [info exists activity($name)] } {
    lassign $activity($name) density duty
    set_power_activity -input_ports $port -density [expr { $density * 1e-9 }] -duty $duty
  }
}
puts "annotated pins $annotated of $pin_count"
if { $annotated != $pin_count } {
  error "[expr { $pin_count - $annotated }] pins have no activity in $::env(POWER_ACTIVITY)"
}

# The tool must read the density back per second, as the file gives it.
set density [lindex [get_property $probe activity] 0]
set expected [lindex $activity([plain_name $probe]) 0]
puts "activity of [plain_name $probe]: $density per second, file $expected"
if { abs($density - $expected) > 1e-3 * $expected } {
  error "activity of [plain_name $probe] reads $density against $expected in the file"
}

# INSTANCE POWER
set registers [dict create]
foreach cell [all_registers -cells] {
  dict set registers [get_full_name $cell] 1
}
set scene [sta::cmd_scene]
set table [open $out_dir/instances.tsv w]
puts $table "instance\tmaster\tregister\tinternal_w\tswitching_w\tleakage_w"
foreach inst [sta::network_leaf_instances] {
  set name [get_full_name $inst]
  puts $table [join [list [string map {\\ {}} $name] [get_property $inst ref_name] \
    [dict exists $registers $name] {*}[lrange [sta::instance_power $inst $scene] 0 2]] \t]
}
close $table

# CONNECTIVITY
set table [open $out_dir/pins.tsv w]
puts $table "instance\tpin\tdirection\tnet"
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net eq "NULL" || [$net getSigType] in {POWER GROUND} } {
      continue
    }
    set name [string map {\\ {}} [$inst getName]]
    puts $table [join [list $name [[$iterm getMTerm] getName] [$iterm getIoType] [$net getName]] \t]
  }
}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if { $net eq "NULL" || [$net getSigType] in {POWER GROUND} } {
    continue
  }
  puts $table [join [list PORT [$bterm getName] [$bterm getIoType] [$net getName]] \t]
}
close $table

# REGISTER PIN ACTIVITY
set table [open $out_dir/register_pins.tsv w]
puts $table "instance\tpin\tdensity_per_s\tduty\torigin"
set data_pins {}
foreach name [dict keys $registers] {
  foreach pin [get_pins -of_objects [get_cells $name]] {
    if { [get_property $pin direction] ni {input output} } {
      continue
    }
    set pin_name [get_property $pin lib_pin_name]
    lassign [get_property $pin activity] density duty origin
    puts $table [join [list [string map {\\ {}} $name] $pin_name $density $duty $origin] \t]
    if { $pin_name ni {CLK GATE A_CLK A_BIST_CLK} } {
      lappend data_pins [list $pin $duty]
    }
  }
}
close $table

# CLOCK PIN SHARE OF THE REGISTERS
# Every register pin other than its clock is held at its duty with no
# transitions, so what the register still draws is its clock pin's internal
# power and its leakage. Its other pins' and its output net's power is the
# difference to the full figure.
foreach entry $data_pins {
  lassign $entry pin duty
  set_power_activity -pins $pin -density 0.0 -duty $duty
}
set table [open $out_dir/register_clock.tsv w]
puts $table "instance\tinternal_w\tswitching_w\tleakage_w"
foreach name [dict keys $registers] {
  set inst [get_cells $name]
  puts $table [join [list [string map {\\ {}} $name] {*}[lrange [sta::instance_power $inst $scene] 0 2]] \t]
}
close $table
puts "power by instance written to $out_dir"
