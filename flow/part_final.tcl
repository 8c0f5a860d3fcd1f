source flow/part_settings.tcl
source flow/common.tcl

set_thread_count $threads
read_kit slow_1p08V_125C $srams
read_db $::env(BUILD)/eco.odb
read_stage_sdc func

# checks
check_placement -verbose
check_macros
check_supplies
check_constrained
check_tie_nets $tie_fanout

# The database and the DEF are written before extraction, which drops the
# router's patches.
write_db $::env(BUILD)/final.odb
write_def $::env(BUILD)/final.def
write_verilog $::env(BUILD)/final.v

write_corner_spefs $::env(BUILD)/final
