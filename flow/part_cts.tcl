source flow/part_settings.tcl
source flow/common.tcl

set_thread_count $threads
read_kit_corners {slow fast} $srams
read_db $::env(BUILD)/place.odb
read_sdc $::env(SDC)
set_wire_values
set_dont_use $dont_use

# clock tree
estimate_parasitics -placement
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter \
  -max_skew $clock_max_skew
upsize_wide_clock_branches $clock_wide_branch [lindex $clock_buffers 0] [lindex $clock_buffers end]
rehang_detoured_clock_loads $clock_detour_reach $clock_channel
connect_supplies
detailed_placement

# timing after the tree
read_stage_sdc func
estimate_parasitics -placement
report_corners part_cts_tree
report_clock_arrivals part_cts_tree

# hold
# Scan enable and test mode are left free, so that the shift paths get
# hold repair as well. Their setup at the functional period means nothing,
# since scan enable settles over a shift cycle, so setup is repaired in
# the functional mode.
read_stage_sdc scan_free
estimate_parasitics -placement
foreach cell $hold_cells {
  unset_dont_use $cell
}
set sram_clock_pins [sram_clock_pins]
set_clock_uncertainty -hold [expr {0.05 + $sram_hold_margin}] $sram_clock_pins
repair_timing -hold -hold_margin $hold_margin
unset_clock_uncertainty -hold $sram_clock_pins
detailed_placement

# setup
# The global routes read slower than the estimates after the tree, so the
# repair keeps a margin in hand.
read_stage_sdc func
estimate_parasitics -placement
repair_timing -setup -setup_margin $cts_setup_margin
detailed_placement
optimize_mirroring

# checks
check_placement -verbose
check_supplies
check_scan_enable $scan_enable_fanout
read_stage_sdc func
estimate_parasitics -placement
report_corners part_cts
report_clock_arrivals part_cts
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(BUILD)/reports/part_cts_electrical.txt

write_db $::env(BUILD)/cts.odb
