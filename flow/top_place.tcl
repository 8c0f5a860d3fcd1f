source flow/top_settings.tcl
source flow/common.tcl
source flow/top_common.tcl

set_thread_count $threads
read_kit slow_1p08V_125C $srams
read_liberty $::env(PART_VIEWS)/${partition}_slow.lib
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
report_stage top_global

# constant nets
split_tie_nets $tie_fanout $tie_reach
connect_supplies

# repair
# The SRAM output registers are free again, so that legal placement may
# move them by a site or two once buffers come in.
release_output_registers

# Scan enable and test mode are held at 0 in the functional mode, which
# would leave their nets unbuffered, so they are freed for the repair.
# Sign-off wants a buffer at every port, and setup repair would take some
# of them out, so it takes out no buffer here and the ports' buffers are
# kept from every later repair once they are sized.
estimate_parasitics -placement
unset_case_analysis [get_ports {scan_en test_mode}]
buffer_ports
repair_design
set_case_analysis 0 [get_ports {scan_en test_mode}]
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin -skip_buffer_removal
keep_port_buffers

# legal placement
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement
report_stage top_place
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(BUILD)/reports/top_place_electrical.txt

write_db $::env(BUILD)/place.odb
write_def $::env(BUILD)/place.def
write_verilog $::env(BUILD)/place.v

# congestion
# The router's first pass on the placement shows whether the spine and the
# channel can be wired, and is not kept.
global_route -allow_congestion -congestion_report_file $::env(BUILD)/reports/top_congestion.rpt
