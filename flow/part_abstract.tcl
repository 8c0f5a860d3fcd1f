source flow/part_settings.tcl
source flow/common.tcl

# One corner a session, because with several corners loaded every view
# takes the slow corner's clock-to-output and hides hold at the top.
set corner $::env(CORNER)
set_thread_count 8
read_kit $corner $srams
read_db $::env(BUILD)/place.odb
read_sdc $::env(SDC)
set_wire_values
estimate_parasitics -placement

set views $::env(BUILD)/views
file mkdir $views
set name [dict get {slow_1p08V_125C slow typ_1p20V_25C typ fast_1p32V_m40C fast} $corner]
write_timing_model -library_name ${design}_$name $views/${design}_$name.lib

if {[info exists ::env(LEF)]} {
  write_abstract_lef -bloat_occupied_layers $::env(LEF)
}
