source flow/part_settings.tcl
source flow/common.tcl

# The routed wires are extracted and timed, and the paths that miss are
# repaired on them. Only the nets that the repair touches are routed again.
set_thread_count $threads
read_kit_corners {slow fast} $srams
read_db $::env(BUILD)/route.odb
read_stage_sdc func
set_wire_values
set_dont_use $dont_use
foreach cell $hold_cells {
  unset_dont_use $cell
}

# extracted timing
remove_fillers
write_corner_spefs $::env(BUILD)/route
read_corner_spefs $::env(BUILD)/route
report_corners part_eco_before

# repair
# Clock gates and the tree's own moves can leave long nets behind them, so
# the electrical limits are repaired first. Timing repair's own buffers can
# end exactly at a limit, which sign-off's extraction may cross, so the limits
# are repaired again with a margin once timing is done.
global_route -start_incremental
repair_design -slew_margin $eco_electrical_margin -cap_margin $eco_electrical_margin
repair_timing -setup -setup_margin $eco_setup_margin
read_stage_sdc scan_free
set sram_clock_pins [sram_clock_pins]
set_clock_uncertainty -hold [expr {0.05 + $sram_hold_margin}] $sram_clock_pins
repair_timing -hold -hold_margin $hold_margin
unset_clock_uncertainty -hold $sram_clock_pins
read_stage_sdc func
repair_design -slew_margin $eco_electrical_margin -cap_margin $eco_electrical_margin
detailed_placement
global_route -end_incremental

# route the touched nets
set drc_report $::env(BUILD)/reports/part_eco_drc.rpt
detailed_route -output_drc $drc_report -bottom_routing_layer Metal2 -top_routing_layer Metal5 \
  -droute_end_iter $route_iterations -verbose 1
set antennas [check_antennas -report_file $::env(BUILD)/reports/part_eco_antennas.rpt]
puts "antennas: $antennas nets over the ratio after the repair"

# fill
filler_placement $fill_cells
connect_supplies
check_placement -verbose
check_macros
check_supplies

write_corner_spefs $::env(BUILD)/eco
read_corner_spefs $::env(BUILD)/eco
report_corners part_eco

# further rounds
# Where the rerouted nets still miss setup or an electrical limit once
# extracted, the repair runs again on the extracted wires, which the round
# before only estimated, up to two more times.
proc extracted_misses {} {
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  set text [sta::redirect_string_end]
  expr {[worst_slack -max] < 0 || [regexp {VIOLATED} $text]}
}

# A slow edge into a gate that has only one size, ahead of an SRAM pin, keeps
# that pin over its slew limit whatever the repair does to the short net
# between them, so such a pin gets a buffer of its own.
proc buffer_slow_pins {} {
  global slew_buffer
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set count 0
  foreach line [split $text "\n"] {
    if {![regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> name]} {
      continue
    }
    set pin [get_pins -quiet $name]
    if {$pin eq "" || [get_property $pin direction] ne "input"} {
      continue
    }
    insert_buffer -buffer_cell $slew_buffer -load_pins $pin -buffer_name slew_buffer -net_name slew_buffer
    incr count
  }
  puts "slew: $count pins buffered"
}

set round 2
while {$round <= 3 && [extracted_misses]} {
  remove_fillers
  global_route -start_incremental
  buffer_slow_pins
  repair_design -slew_margin $eco_electrical_margin -cap_margin $eco_electrical_margin
  repair_timing -setup -setup_margin $eco_setup_margin
  read_stage_sdc scan_free
  set_clock_uncertainty -hold [expr {0.05 + $sram_hold_margin}] $sram_clock_pins
  repair_timing -hold -hold_margin $hold_margin
  unset_clock_uncertainty -hold $sram_clock_pins
  read_stage_sdc func
  repair_design -slew_margin $eco_electrical_margin -cap_margin $eco_electrical_margin
  detailed_placement
  global_route -end_incremental
  detailed_route -output_drc $drc_report -bottom_routing_layer Metal2 -top_routing_layer Metal5 \
    -droute_end_iter $route_iterations -verbose 1
  set antennas [check_antennas -report_file $::env(BUILD)/reports/part_eco_antennas.rpt]
  puts "antennas: $antennas nets over the ratio after round $round"
  filler_placement $fill_cells
  connect_supplies
  check_placement -verbose
  check_macros
  check_supplies
  write_corner_spefs $::env(BUILD)/eco
  read_corner_spefs $::env(BUILD)/eco
  report_corners part_eco_round$round
  incr round
}

write_db $::env(BUILD)/eco.odb
check_router_drc $drc_report
check_routed
check_antenna_count $antennas
