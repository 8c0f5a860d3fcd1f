source flow/top_settings.tcl
source flow/common.tcl

set_thread_count 4
read_kit slow_1p08V_125C $srams
read_lef $::env(PART_VIEWS)/$partition.lef
read_liberty $::env(PART_VIEWS)/${partition}_slow.lib
read_verilog $::env(NETLIST)
link_design $design
read_sdc $::env(SDC)
remove_buffers

# outline
# Margins, gaps and the channel are rounded to the routing pitches, so that
# the pins of every partition, mirrored or not, stay on the top's tracks.
proc snap {value pitch} {
  expr {ceil($value / $pitch - 1e-9) * $pitch}
}
set db [ord::get_db]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set master [$db findMaster $partition]
set part_width [expr {[$master getWidth] / double($dbu)}]
set part_height [expr {[$master getHeight] / double($dbu)}]
set margin_x [snap $die_margin 0.48]
set margin_y [snap $die_margin 0.42]
set gap [snap $part_gap 0.48]
set channel [snap $channel_height 0.42]
set spine [snap $spine_width 0.48]

set spine_left [expr {$margin_x + $part_width + $gap}]
set spine_right [expr {$spine_left + $spine}]
set die_width [expr {$spine_right + $gap + $part_width + $margin_x}]
set die_height [expr {2 * ($margin_y + $part_height) + $channel}]
set centre_x [expr {$die_width / 2}]
set centre_y [expr {$die_height / 2}]
set channel_bottom [expr {$margin_y + $part_height}]
set channel_top [expr {$channel_bottom + $channel}]
puts [format "die %.2f x %.2f um, %.3f mm2, spine %.2f to %.2f um" $die_width $die_height \
  [expr {$die_width * $die_height / 1e6}] $spine_left $spine_right]

initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0 0 $die_width $die_height]
make_layer_tracks
set_wire_values

# Rows stand in the spine alone, so no cell can go into the channel, the
# gaps or the margins.
set block [ord::get_db_block]
set site [[lindex [$block getRows] 0] getSite]
set row_count [expr {int(($die_height - 2 * $margin_y) / ([$site getHeight] / double($dbu)))}]
foreach row [$block getRows] {
  odb::dbRow_destroy $row
}
set site_count [expr {int(round($spine / ([$site getWidth] / double($dbu))))}]
for {set index 0} {$index < $row_count} {incr index} {
  odb::dbRow_create $block spine_row_$index $site [expr {round($spine_left * $dbu)}] \
    [expr {round($margin_y * $dbu) + $index * [$site getHeight]}] [expr {$index % 2 ? "MX" : "R0"}] \
    HORIZONTAL $site_count [$site getWidth]
}

# partitions
# NE is the mirror of NW about the north-south axis, SW about the east-west
# axis and SE both, so every partition has its pins at the corner that meets
# the centre channel.
foreach {name row side orientation} $partitions {
  set inst [[ord::get_db_block] findInst $name]
  set x [expr {$side eq "west" ? $margin_x : $spine_right + $gap}]
  set y [expr {$row eq "south" ? $margin_y : $channel_top}]
  $inst setOrient $orientation
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
  puts "$name at $x $y $orientation, [[$inst getBBox] xMin] [[$inst getBBox] yMin]"
}

# srams
# The beam table and the report queue stand in the north half of the spine,
# the two candidate memories in the south half flanking the resolver. Each
# is turned so that its pin edge faces the middle of the spine, and all keep
# clear of the spine's edges next to the partitions' pins.
set beam_table [instances_of $beam_table_master]
set report_queue [instances_of $report_queue_master]
set candidates [instances_of $candidate_master]
if {[llength $beam_table] != 1 || [llength $report_queue] != 1 || [llength $candidates] != 2} {
  error "expected one beam table, one report queue and two candidate memories"
}
set north_top [expr {$die_height - $margin_y - $entry_zone}]
set south_top [expr {$centre_y - $pin_zone}]
set placements [list \
  [lindex $beam_table 0] west $north_top \
  [lindex $report_queue 0] east $north_top \
  [lindex $candidates 0] west $south_top \
  [lindex $candidates 1] east $south_top]
foreach {inst side top} $placements {
  set width [expr {[[$inst getMaster] getHeight] / double($dbu)}]
  set height [expr {[[$inst getMaster] getWidth] / double($dbu)}]
  set x [expr {$side eq "west" ? $spine_left : $spine_right - $width}]
  set orientation [expr {$side eq "west" ? "R90" : "R270"}]
  place_macro -macro_name [$inst getName] -location [list $x [expr {$top - $height}]] \
    -orientation $orientation -exact
  $inst setPlacementStatus FIRM
}
cut_rows -halo_width_x $sram_halo -halo_width_y $sram_halo

# channel
foreach {low high} [list 0 $spine_left $spine_right $die_width] {
  odb::dbBlockage_create $block [expr {round($low * $dbu)}] [expr {round($channel_bottom * $dbu)}] \
    [expr {round($high * $dbu)}] [expr {round($channel_top * $dbu)}]
}

# pins
# Samples come in on the west edge and reports leave on the east edge, both
# at the height of the centre channel, whose two halves carry them to the
# spine on Metal3 and Metal5. The host bus and the clock enter from the
# north, the TAP and the scan ports from the south, both over the spine.
set placed {}
foreach {edge groups} [list west $west_pins east $east_pins] {
  set span [row_span $groups $channel_pin_step $channel_pin_gap]
  lappend placed {*}[place_pin_row $groups $edge [expr {$centre_y - $span / 2}] \
    $channel_pin_step $channel_pin_gap $channel_pin_layers]
}
foreach {edge groups} [list north $north_pins south $south_pins] {
  set span [row_span $groups $edge_pin_step $pin_group_gap]
  lappend placed {*}[place_pin_row $groups $edge [expr {$centre_x - $span / 2}] \
    $edge_pin_step $pin_group_gap $edge_pin_layers]
}
check_pins_placed $placed

# utilization
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  }
}
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [$box getDX] * [$box getDY] / double($dbu * $dbu)}]
}
puts [format "cells %.0f um2, rows %.0f um2, utilization %.1f%%" $cell_area $row_area [expr {100.0 * $cell_area / $row_area}]]

write_db $::env(BUILD)/floorplan.odb
