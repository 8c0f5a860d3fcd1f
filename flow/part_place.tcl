source flow/part_settings.tcl
source flow/common.tcl

set_thread_count $threads
read_kit slow_1p08V_125C $srams
read_db $::env(BUILD)/scan_stitch.odb
read_sdc $::env(SDC)
set_wire_values
set_dont_use $dont_use
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# spare cells
if {[info exists spare_pitch]} {
  source flow/spares.tcl
  place_spare_clusters $spare_pitch $spare_reach $spare_clearance clk $spare_domains
}

# timing-driven placement
keep_tie_nets
global_placement -timing_driven -routability_driven -density $place_density

# constant nets
split_tie_nets $tie_fanout $tie_reach
connect_supplies

# repair
# The SRAM output registers are free again, so that legal placement may
# move them by a site or two once buffers come in.
release_output_registers

# Scan enable and test mode are held at 0 in the functional mode, which
# would leave their nets unbuffered, so they are freed for the repair.
estimate_parasitics -placement
unset_case_analysis [get_ports {scan_en test_mode}]
buffer_ports
repair_design
set_case_analysis 0 [get_ports {scan_en test_mode}]
detailed_placement
estimate_parasitics -placement
report_stage part_repair
repair_timing -setup -setup_margin $setup_margin

# legal placement
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement
report_stage part_place
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(BUILD)/reports/part_place_electrical.txt

write_db $::env(BUILD)/place.odb
write_def $::env(BUILD)/place.def
write_verilog $::env(BUILD)/place.v

# congestion
# The router's first pass on the placement shows whether the bands and the
# lane region can be wired. Its routes are not kept.
global_route -allow_congestion -congestion_report_file $::env(BUILD)/reports/part_congestion.rpt

# timing on the global routes
# Placement is judged here as well, since the wires follow the routes
# around the SRAMs rather than straight lines.
estimate_parasitics -global_routing
report_stage part_route
