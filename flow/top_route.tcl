source flow/top_settings.tcl
source flow/common.tcl
source flow/top_common.tcl

set_thread_count $threads
read_top_views {slow fast}
read_db $::env(BUILD)/cts.odb
read_stage_sdc func
set_wire_values
set_dont_use $dont_use

# partition antennas
hold_port_nets 0
place_partition_diodes $diode_cell
connect_supplies
detailed_placement
check_placement -verbose

# global route
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $::env(BUILD)/reports/top_route_congestion.rpt
repair_antennas $diode_cell -ratio_margin $antenna_margin
connect_supplies
check_placement -verbose

estimate_parasitics -global_routing
report_corners top_global_route

# detailed route
# The router leaves antenna violations on long wires, mostly from the
# ports and the spine's long nets. Each round adds diodes and jumpers and
# routes again from the standing wires, which also clears most of the last
# knots, so each pass is cut short rather than left to grind on them.
set drc_report $::env(BUILD)/reports/top_route_drc.rpt
set antenna_report $::env(BUILD)/reports/top_route_antennas.rpt
detailed_route -output_drc $drc_report -bottom_routing_layer Metal2 -top_routing_layer Metal5 \
  -droute_end_iter $route_iterations -droute_time_limit $route_pass_seconds -verbose 1
set antennas [check_antennas -report_file $antenna_report]
for {set round 1} {$round <= $antenna_rounds && $antennas > 0} {incr round} {
  repair_antennas $diode_cell -ratio_margin $antenna_margin
  connect_supplies
  detailed_route -output_drc $drc_report -droute_end_iter $route_iterations -droute_time_limit $route_pass_seconds \
    -verbose 1
  set antennas [check_antennas -report_file $antenna_report]
  puts "antennas: $antennas nets left after round $round"
}
for {set round 1} {$round <= $drc_rounds && [llength [violation_boxes $drc_report]]} {incr round} {
  reroute_violations $drc_report $reroute_reach
  detailed_route -output_drc $drc_report -droute_end_iter $route_iterations -or_seed $round -spread_off_track \
    -droute_time_limit $route_pass_seconds -verbose 1
  set antennas [check_antennas -report_file $antenna_report]
}

# A route that fails its checks is kept beside the stage for diagnosis.
if {[catch {check_router_drc $drc_report; check_antenna_count $antennas} message]} {
  write_db $::env(BUILD)/route_failed.odb
  error $message
}

write_db $::env(BUILD)/route.odb
write_corner_spefs $::env(BUILD)/route [list $::env(PART_VIEWS)/$partition.lef]
