set block [ord::get_db_block]
set scan_master [[ord::get_db] findMaster sg13g2_sdfrbpq_1]

set scan_enable [[$block findBTerm scan_en] getNet]
if { $scan_enable eq "NULL" } {
  set scan_enable [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_enable
}

# The database cannot swap a master for one with more pins, so each flop is
# rebuilt under its own name on the same nets.
set swapped 0
foreach cell [all_registers -edge_triggered -cells] {
  set old [$block findInst [get_full_name $cell]]
  set master [$old getMaster]
  if { [$master isBlock] || [$master getName] eq [$scan_master getName] } {
    continue
  }
  set name [$old getName]
  set connections {}
  foreach iterm [$old getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && [$iterm getSigType] ni {POWER GROUND} } {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  $old rename "${name}_replaced"
  set new [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $connections {
    set iterm [$new findITerm $pin]
    if { $iterm eq "NULL" } {
      error "scan swap: $name has a connected pin $pin that the scan flop lacks"
    }
    $iterm connect $net
  }
  [$new findITerm SCE] connect $scan_enable
  odb::dbInst_destroy $old
  incr swapped
}
puts "scan swap: $swapped flops replaced by [$scan_master getName]"
