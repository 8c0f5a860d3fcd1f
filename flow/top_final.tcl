source flow/top_settings.tcl
source flow/common.tcl
source flow/top_common.tcl

set_thread_count $threads
read_top_views {slow}
read_db $::env(BUILD)/eco.odb
read_stage_sdc func

# fill
# Plain fill cells only, since decap cells break the Metal1 spacing rule.
filler_placement $fill_cells
connect_supplies

# checks
check_placement -verbose
check_macros
check_supplies
check_top_constrained
check_tie_nets $tie_fanout
check_port_buffers

# The database and the DEF are written before extraction, which drops the
# router's patches.
write_db $::env(BUILD)/final.odb
write_def $::env(BUILD)/final.def
write_verilog $::env(BUILD)/final.v

# parasitics
write_corner_spefs $::env(BUILD)/final [list $::env(PART_VIEWS)/$partition.lef]
