source flow/part_settings.tcl
source flow/common.tcl

# One corner a session, because with several corners loaded every view
# takes the slow corner's clock-to-output and hides hold at the top.
set corner $::env(CORNER)
set name [dict get {slow_1p08V_125C slow typ_1p20V_25C typ fast_1p32V_m40C fast} $corner]
set_thread_count $threads
read_kit $corner $srams
read_db $::env(BUILD)/final.odb
read_spef $::env(BUILD)/final_$name.spef
read_stage_sdc func

set views $::env(BUILD)/views
file mkdir $views
write_timing_model -library_name ${design}_$name $views/${design}_$name.lib

if {[info exists ::env(LEF)]} {
  write_abstract_lef -bloat_occupied_layers $::env(LEF)
}
