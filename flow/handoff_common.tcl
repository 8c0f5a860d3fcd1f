source $::env(SETTINGS)
source flow/common.tcl
if {[info exists partition]} {
  source flow/top_common.tcl
}
set_thread_count 4

# The top reads the partition's views of the same corners.
proc read_level {names} {
  global srams corner_names
  if {[info exists ::partition]} {
    read_top_views $names
  } elseif {[llength $names] > 1} {
    read_kit_corners $names $srams
  } else {
    read_kit [dict get $corner_names [lindex $names 0]] $srams
  }
  read_db $::env(BUILD)/final.odb
}
