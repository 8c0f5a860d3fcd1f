source $::env(SETTINGS)
source flow/common.tcl

set_thread_count $threads
read_kit slow_1p08V_125C $srams
if {[info exists partition]} {
  read_liberty $::env(PART_VIEWS)/${partition}_slow.lib
}
read_db $::env(BUILD)/floorplan.odb

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

# scan twins
# A register is swapped only if its clock comes from one of the scanned
# clock ports, through buffers and clock gates, so the TAP on tck stays as it is.
set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set old_master [$inst getMaster]
  set old_name [$old_master getName]
  if {![dict exists $scan_twins $old_name]} {
    continue
  }
  set root [clock_root [$inst findITerm CLK]]
  if {$root ni $scan_clocks} {
    incr kept
    continue
  }
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  set name [$inst getName]
  odb::dbInst_destroy $inst
  set twin [odb::dbInst_create $block [$db findMaster [dict get $scan_twins $old_name]] $name]
  foreach {pin net} $connections {
    [$twin findITerm $pin] connect $net
  }
  [$twin findITerm SCE] connect $scan_enable
  incr swapped
}
puts "scan: $swapped registers swapped, $kept on other clocks kept"

connect_supplies
write_db $::env(BUILD)/scan_swap.odb
