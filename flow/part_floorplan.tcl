source flow/part_settings.tcl
source flow/common.tcl

set_thread_count $threads
read_kit slow_1p08V_125C $srams
read_verilog $::env(NETLIST)
link_design $design
read_sdc $::env(SDC)

# Synthesis buffered nets before anything had a place, so those buffers go
# and the repair after placement buffers again where wires need it.
remove_buffers

# outline
# The core stands back from the edge by the size of a via stack, so that no
# shape of the grid reaches past the outline and only the TopMetal1 straps,
# drawn out to the edge, touch it.
lassign $core_margins bottom top left right
initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $part_width $part_height] \
  -core_area [list $left $bottom [expr {$part_width - $right}] [expr {$part_height - $top}]]
make_layer_tracks
set_wire_values

# srams
# The six SRAMs stand in the outer corner as three back-to-back pairs. The
# upper SRAM of each pair is mirrored so that its pin edge faces north, and
# every pin edge faces a band of logic that opens toward the spine edge.
# The two SRAMs of a pair stand sram_pair_gap apart: their wells and Metal2
# reach their north edges, and abutted they break the kit's rules. The lower
# SRAM takes the gap from the band below it, so the upper SRAMs and the
# bands above them keep their places.
set symbol_buffers [instances_of $symbol_buffer_master]
set profiles [instances_of $profile_master]
if {[llength $symbol_buffers] != 4 || [llength $profiles] != 2} {
  error "expected four symbol buffers and two profile SRAMs, found [llength $symbol_buffers] and [llength $profiles]"
}
# Where symbol buffers are narrow enough to stand two abreast, each row of
# a pair holds two of them, two halos apart.
set abreast [expr {[info exists symbol_buffers_abreast] ? $symbol_buffers_abreast : 1}]
set pairs {}
for {set index 0} {$index < 4} {incr index [expr {2 * $abreast}]} {
  lappend pairs [list [lrange $symbol_buffers $index [expr {$index + $abreast - 1}]] \
    [lrange $symbol_buffers [expr {$index + $abreast}] [expr {$index + 2 * $abreast - 1}]]]
}
lappend pairs [list [lindex $profiles 0] [lindex $profiles 1]]

set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set top [expr {$part_height - $top - $north_band}]
foreach pair $pairs {
  lassign $pair upper lower
  set height [expr {[[[lindex $upper 0] getMaster] getHeight] / double($dbu)}]
  foreach row [list $upper $lower] bottom [list [expr {$top - $height}] [expr {$top - 2 * $height - $sram_pair_gap}]] \
    orientation {MX R0} {
    set x $left
    foreach inst $row {
      place_macro -macro_name [$inst getName] -location [list $x $bottom] -orientation $orientation -exact
      set x [expr {$x + [[$inst getMaster] getWidth] / double($dbu) + 2 * $sram_halo}]
    }
  }
  set top [expr {$top - 2 * $height - $inner_band}]
}
foreach inst [concat $symbol_buffers $profiles] {
  $inst setPlacementStatus FIRM
  puts "[$inst getName] at [$inst getLocation] [$inst getOrient]"
}
cut_rows -halo_width_x $sram_halo -halo_width_y $sram_halo

# pins
# Pins run north from the south-east corner, where the partition meets the
# centre channel, in the order of the data flow, alternating between the two
# horizontal layers so that neighbours on one layer stand two pitches apart.
set placed [place_pin_row $pin_groups $pin_edge $pin_first $pin_pitch $pin_group_gap $pin_layers]
check_pins_placed $placed

# utilization
set cell_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  }
}
set row_area 0.0
foreach row [[ord::get_db_block] getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [$box getDX] * [$box getDY] / double($dbu * $dbu)}]
}
puts [format "cells %.0f um2, rows %.0f um2, utilization %.1f%%" $cell_area $row_area [expr {100.0 * $cell_area / $row_area}]]

write_db $::env(BUILD)/floorplan.odb
