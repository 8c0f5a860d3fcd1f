source flow/top_settings.tcl
source flow/common.tcl

set_thread_count $threads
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
set gap [snap $part_gap 0.48]

# The die is a whole number of rows high, so that the core that the grid
# counts from is the die itself. The channel stays within its limit and the
# margins at least as wide as set, all on the 0.42 um track grid.
set row_height 0.0
foreach library [$db getLibs] {
  set core_site [$library findSite CoreSite]
  if {$core_site ne "NULL"} {
    set row_height [expr {[$core_site getHeight] / double($dbu)}]
  }
}
set tracks [expr {round($part_height / 0.42)}]
set channel_tracks [expr {int(floor($channel_height / 0.42 + 1e-9))}]
set margin_tracks [expr {int(ceil($die_margin / 0.42 - 1e-9))}]
while {(2 * ($tracks + $margin_tracks) + $channel_tracks) % round($row_height / 0.42)} {
  if {$channel_tracks % 2} {
    incr channel_tracks -1
  } else {
    incr margin_tracks
  }
}
set margin_y [expr {$margin_tracks * 0.42}]
set channel [expr {$channel_tracks * 0.42}]
set die_height [expr {2 * ($margin_y + $part_height) + $channel}]
set row_span [expr {$die_height - 2 * $margin_y}]

# The spine is as wide as its cells need at the starting utilization, with
# the scan flops that the swap brings in and the SRAMs with their halos.
set cell_area 0.0
set scan_growth 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set cell [$inst getMaster]
  if {[$cell isBlock]} {
    continue
  }
  set area [expr {[$cell getWidth] * [$cell getHeight] / double($dbu * $dbu)}]
  set cell_area [expr {$cell_area + $area}]
  if {[dict exists $scan_twins [$cell getName]] && [clock_root [$inst findITerm CLK]] in $scan_clocks} {
    set twin [$db findMaster [dict get $scan_twins [$cell getName]]]
    set scan_growth [expr {$scan_growth + [$twin getWidth] * [$twin getHeight] / double($dbu * $dbu) - $area}]
  }
}
# Each SRAM is turned and stands against a spine edge, so its halo on the
# gap side takes no row and counts as gap_side_halo.
set keepout_area 0.0
foreach name $srams {
  set cell [$db findMaster $name]
  set count [llength [instances_of $name]]
  set keepout_area [expr {$keepout_area + $count * ([$cell getHeight] / double($dbu) + $sram_halo + $gap_side_halo) \
    * ([$cell getWidth] / double($dbu) + 2 * $sram_halo)}]
}

# A spine_width fixes the spine, so that the die and the taps stay put while
# the top's cells change, and the floorplan stops if the cells would start
# beyond the utilization at which such a spine was seen to route. Without it
# the spine is sized from the cells at the target utilization.
set start_area [expr {$cell_area + $scan_growth}]
if {[info exists spine_width]} {
  set spine $spine_width
} else {
  set spine [snap [expr {($start_area / $target_utilization + $keepout_area) / $row_span}] 0.48]
}
set start [expr {$start_area / ($spine * $row_span - $keepout_area)}]
puts [format "spine: %.0f um2 of cells, %.0f more after the scan swap, %.0f um2 of SRAMs with halos, %.2f um wide at %.1f%%" \
  $cell_area $scan_growth $keepout_area $spine [expr {100 * $start}]]
if {[info exists spine_width] && $start > $spine_utilization_limit} {
  error [format "the spine's cells would start at %.1f%%, beyond %.0f%%" [expr {100 * $start}] \
    [expr {100 * $spine_utilization_limit}]]
}

set spine_left [expr {$margin_x + $part_width + $gap}]
set spine_right [expr {$spine_left + $spine}]
set die_width [expr {$spine_right + $gap + $part_width + $margin_x}]
set centre_x [expr {$die_width / 2}]
set centre_y [expr {$die_height / 2}]
set channel_bottom [expr {$margin_y + $part_height}]
set channel_top [expr {$channel_bottom + $channel}]
puts [format "die %.2f x %.2f um, %.3f mm2, aspect %.3f, spine %.2f to %.2f um" $die_width $die_height \
  [expr {$die_width * $die_height / 1e6}] [expr {$die_width / $die_height}] $spine_left $spine_right]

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
# Along the spine's edges next to the channel lie the partitions' pins, so
# the SRAMs keep out of that band. The beam table stands in the north beside
# the schedule and the report queue just north of the centre next to the
# report pins. The two candidate memories stand at the south end, flanking
# the candidate store and the foot of the resolver. Two SRAMs side by side
# leave only the gap between them for the spine's north-south wires on
# Metal2 and Metal4, so the pair stands where little traffic passes. Each is
# turned so that its pin edge faces the spine's logic.
set pin_reach 0.0
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set pin_reach [expr {max($pin_reach, [$box yMax] / double($dbu))}]
    }
  }
}
if {$pin_reach + $part_gap > $pin_zone} {
  error "partition pins reach $pin_reach um from the channel, beyond the SRAM keep-out of $pin_zone um"
}

set beam_table [instances_of $beam_table_master]
set report_queue [instances_of $report_queue_master]
set candidates [instances_of $candidate_master]
if {[llength $beam_table] != 1 || [llength $report_queue] != 1 || [llength $candidates] != 2} {
  error "expected one beam table, one report queue and two candidate memories"
}
set north_top [expr {$die_height - $margin_y - $entry_zone}]
set placements [list \
  [lindex $beam_table 0] west top $north_top \
  [lindex $report_queue 0] east bottom [expr {$centre_y + $pin_zone}] \
  [lindex $candidates 0] west bottom [expr {$margin_y + $south_zone}] \
  [lindex $candidates 1] east bottom [expr {$margin_y + $south_zone}]]
foreach {inst side anchor y} $placements {
  set width [expr {[[$inst getMaster] getHeight] / double($dbu)}]
  set height [expr {[[$inst getMaster] getWidth] / double($dbu)}]
  set x [expr {$side eq "west" ? $spine_left : $spine_right - $width}]
  set bottom [expr {$anchor eq "top" ? $y - $height : $y}]
  set orientation [expr {$side eq "west" ? "R90" : "R270"}]
  place_macro -macro_name [$inst getName] -location [list $x $bottom] -orientation $orientation -exact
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
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [$box getDX] * [$box getDY] / double($dbu * $dbu)}]
}
puts [format "cells %.0f um2 with scan, rows %.0f um2, utilization %.1f%%" [expr {$cell_area + $scan_growth}] \
  $row_area [expr {100.0 * ($cell_area + $scan_growth) / $row_area}]]

write_db $::env(BUILD)/floorplan.odb
