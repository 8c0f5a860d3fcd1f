source flow/top_settings.tcl
source flow/common.tcl
source flow/top_common.tcl

# The routed wires are extracted and timed, and the paths that miss are
# repaired on them. Only the nets that the repair touches are routed again.
set_thread_count $threads
read_top_views {slow fast}
read_db $::env(BUILD)/route.odb
read_stage_sdc func
set_wire_values
set_dont_use $dont_use
foreach cell $hold_cells {
  unset_dont_use $cell
}

# extracted timing
# The parasitics come from the route stage, which extracted them after
# writing its database, since extraction drops the router's patches.
read_corner_spefs $::env(BUILD)/route
report_corners top_eco_before

# repair
global_route -start_incremental
hold_port_nets 1
repair_timing -setup -setup_margin $eco_setup_margin
repair_top_hold
hold_port_nets 0
detailed_placement
global_route -end_incremental

# route the touched nets
set drc_report $::env(BUILD)/reports/top_eco_drc.rpt
set antenna_report $::env(BUILD)/reports/top_eco_antennas.rpt
detailed_route -output_drc $drc_report -droute_end_iter $route_iterations -droute_time_limit $route_pass_seconds \
  -verbose 1
set antennas [check_antennas -report_file $antenna_report]
for {set round 1} {$round <= $antenna_rounds && $antennas > 0} {incr round} {
  repair_antennas $diode_cell -ratio_margin $antenna_margin
  connect_supplies
  detailed_route -output_drc $drc_report -droute_end_iter $route_iterations -droute_time_limit $route_pass_seconds \
    -verbose 1
  set antennas [check_antennas -report_file $antenna_report]
}
for {set round 1} {$round <= $drc_rounds && [llength [violation_boxes $drc_report]]} {incr round} {
  reroute_violations $drc_report $reroute_reach
  detailed_route -output_drc $drc_report -droute_end_iter $route_iterations -or_seed $round -spread_off_track \
    -droute_time_limit $route_pass_seconds -verbose 1
  set antennas [check_antennas -report_file $antenna_report]
}

# A repair that fails its checks is kept beside the stage for diagnosis.
if {[catch {check_router_drc $drc_report; check_antenna_count $antennas} message]} {
  write_db $::env(BUILD)/eco_failed.odb
  error $message
}

write_db $::env(BUILD)/eco.odb
