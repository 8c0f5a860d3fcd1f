source flow/part_settings.tcl
source flow/common.tcl

set_thread_count $threads
read_kit_corners {slow fast} $srams
read_db $::env(BUILD)/cts.odb
read_stage_sdc func
set_wire_values
set_dont_use $dont_use

# A variant may give the estimates on the global routes layer values matched
# to the extraction. They hold for every corner, because values that differ
# between corners make the router build a coarser estimate (tools/README.rst).
if {[info exists route_layer_rc]} {
  foreach {layer resistance capacitance} $route_layer_rc {
    set_layer_rc -layer $layer -resistance $resistance -capacitance $capacitance
  }
  foreach {via resistance} $route_via_rc {
    set_layer_rc -via $via -resistance $resistance
  }
}
foreach cell $hold_cells {
  unset_dont_use $cell
}

# global route
# The adjustments leave Metal2 mostly to pin access and keep Metal5 open
# for the lane broadcast across the bands. Overflow left at the mouth of the
# north band is taken up by the incremental routes of the repair and by the
# detailed router, whose result the stage checks.
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -allow_congestion -congestion_report_file $::env(BUILD)/reports/part_route_congestion.rpt
estimate_parasitics -global_routing
report_corners part_global_route
report_clock_arrivals part_global_route

# repair on the global routes
# Hold with scan enable free, as after the tree, and setup in the
# functional mode.
global_route -start_incremental
repair_design
read_stage_sdc scan_free
estimate_parasitics -global_routing
set sram_clock_pins [sram_clock_pins]
set_clock_uncertainty -hold [expr {0.05 + $sram_hold_margin}] $sram_clock_pins
repair_timing -hold -hold_margin $hold_margin
unset_clock_uncertainty -hold $sram_clock_pins
read_stage_sdc func
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $setup_margin
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_corners part_global_repair

# antennas
repair_antennas $diode_cell -ratio_margin $antenna_margin
connect_supplies
check_placement -verbose

# detailed route
set drc_report $::env(BUILD)/reports/part_route_drc.rpt
detailed_route -output_drc $drc_report -bottom_routing_layer Metal2 -top_routing_layer Metal5 \
  -droute_end_iter $route_iterations -verbose 1
for {set round 1} {$round <= $drc_rounds && [llength [violation_boxes $drc_report]]} {incr round} {
  reroute_violations $drc_report $reroute_reach
  detailed_route -output_drc $drc_report -bottom_routing_layer Metal2 -top_routing_layer Metal5 \
    -droute_end_iter $route_iterations -or_seed $round -spread_off_track -verbose 1
}
set antennas [check_antennas -report_file $::env(BUILD)/reports/part_route_antennas.rpt]
puts "antennas: $antennas nets over the ratio after detailed routing"

# fill
filler_placement $fill_cells
connect_supplies
check_placement -verbose
check_macros
check_supplies
check_scan_enable $scan_enable_fanout

write_db $::env(BUILD)/route.odb

# The route's own count of violations decides, and a count that signoff's
# list of open items does not name stops the flow after the database is
# written, so that the failing layout can still be looked at.
check_router_drc $drc_report
check_routed
check_antenna_count $antennas
