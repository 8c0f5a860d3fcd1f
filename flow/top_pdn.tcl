source flow/top_settings.tcl
source flow/common.tcl

set_thread_count $threads
read_kit slow_1p08V_125C $srams
read_lef $::env(PART_VIEWS)/$partition.lef
read_db $::env(BUILD)/scan_swap.odb
connect_supplies

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set die [$block getDieArea]
set spine [[lindex [$block getRows] 0] getBBox]
set spine_left [expr {[$spine xMin] / double($dbu)}]
set spine_right [expr {[$spine xMax] / double($dbu)}]
set first_row [expr {[$spine yMin] / double($dbu)}]
set centre_x [expr {[$die xMax] / 2.0 / $dbu}]

# partition straps
# Each TopMetal1 strap of a partition runs on across the centre channel to
# the partition facing it and across the margin to the die edge, so the two
# partitions of a column share one grid and each reaches the chip's tap over
# it. A strap that stops short of a partition edge, as those under a
# partition's tap bar do, is not continued past that edge, since the
# partition's obstruction stands there.
set topmetal1 [$tech findLayer TopMetal1]
set columns {}
set reach {}
set edges [list [$die yMin] [$die yMax]]
set partition_edges {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $partition} {
    continue
  }
  set box [$inst getBBox]
  lappend edges [$box yMin] [$box yMax]
  lappend partition_edges [$box yMin] [$box yMax]
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach shape [$iterm getGeometries] {
      lassign $shape layer rect
      if {$layer ne $topmetal1 || [$rect dy] <= [$box getDY] / 2} {
        continue
      }
      set key [list [$rect xMin] [$rect xMax]]
      dict set columns $key [[$iterm getNet] getName]
      foreach y [list [$box yMin] [$box yMax]] {
        if {[$rect yMin] <= $y && [$rect yMax] >= $y} {
          dict lappend reach $key $y
        }
      }
    }
  }
}
set edges [lsort -integer -unique $edges]
foreach net_name {VDD VSS} {
  set wire($net_name) [odb::dbSWire_create [$block findNet $net_name] ROUTED]
}
set continued 0
set stopped 0
dict for {range net_name} $columns {
  lassign $range low high
  set reaches [expr {[dict exists $reach $range] ? [dict get $reach $range] : {}}]
  foreach {bottom top} $edges {
    set open 1
    foreach y [list $bottom $top] {
      if {$y in $partition_edges && $y ni $reaches} {
        set open 0
      }
    }
    if {$open} {
      odb::dbSBox_create $wire($net_name) $topmetal1 $low $bottom $high $top STRIPE
      incr continued
    } else {
      incr stopped
    }
  }
}
puts "partition straps: [dict size $columns] columns, $continued gap crossings, $stopped left out at a strap that stops short"

# spine rails and topmetal1
# The pair at the die centre lands on the chip's centre tap. The spine's
# straps run out to both die edges, where the margin straps join them.
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name spine -voltage_domains CORE -pins $supply_pin_layer -starts_with POWER
add_pdn_stripe -grid spine -layer Metal1 -width $rail_width -followpins

set tap_left [expr {$centre_x - $tap_pitch / 2 - $tap_width / 2}]
set tap_right [expr {$centre_x + $tap_pitch / 2 + $tap_width / 2}]
set strap_sets [list [list $tap_left $tap_width $tap_pitch POWER]]

# The turned SRAMs stand against the spine's edges, with their array supply
# in a strip along the edge. The straps therefore start at both edges with a
# power strap outermost, and meet at the tap pair.
set step [expr {$spine_strap_pitch / 2}]
set span [expr {$step + $spine_strap_width}]
set gap [expr {$spine_strap_pitch - $span}]
set x [expr {$spine_left + $spine_strap_edge}]
while {$x + $span + $gap <= $tap_left} {
  lappend strap_sets [list $x $spine_strap_width $step POWER]
  set x [expr {$x + $spine_strap_pitch}]
}
set x [expr {$spine_right - $spine_strap_edge - $span}]
while {$x - $gap >= $tap_right} {
  lappend strap_sets [list $x $spine_strap_width $step GROUND]
  set x [expr {$x - $spine_strap_pitch}]
}
foreach set $strap_sets {
  lassign $set x width step first
  add_pdn_stripe -grid spine -layer TopMetal1 -width $width -spacing [expr {$step - $width}] \
    -pitch [expr {2 * $step}] -offset [expr {$x + $width / 2}] -number_of_straps 1 -extend_to_boundary \
    -starts_with $first
}
puts "spine topmetal1: [llength $strap_sets] strap pairs, tap pair at $tap_left um"
add_pdn_connect -grid spine -layers {Metal1 TopMetal1} -max_columns $rail_via_columns
pdngen

# metal5
# Spine straps lie midway between two rails as in the partitions, and skip
# the centre channel, whose west half carries the samples on Metal5. The
# straps in the two margins run the full width and tie every column of
# partition straps to the spine.
pdngen -reset
define_pdn_grid -existing
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name spread -voltage_domains CORE -starts_with POWER
set row_height 3.78
set channel_bottom [expr {[lindex $edges 2] / double($dbu)}]
set channel_top [expr {[lindex $edges 3] / double($dbu)}]
set first_strap [expr {$first_row + 1.5 * $row_height}]
set north_first [expr {$first_strap + ceil(($channel_top - $first_strap) / $metal5_pitch) * $metal5_pitch}]
set north_edge [expr {[lindex $edges end-1] / double($dbu)}]

# pdngen counts a power and ground pair as one strap. Asked for twice the
# pairs, the south series runs on over the centre channel to the die top,
# and 1.0 keeps that count so that its layout stays as released.
if {[info exists metal5_clear_channel] && $metal5_clear_channel} {
  set pair_span [expr {$metal5_pitch / 2 + $metal5_width / 2}]
  set south_count [expr {int(($channel_bottom - $first_strap - $pair_span) / $metal5_pitch) + 1}]
  set north_count [expr {int(($north_edge - $north_first - $pair_span) / $metal5_pitch) + 1}]
} else {
  set south_count [expr {2 * int(($channel_bottom - $first_strap) / $metal5_pitch)}]
  set north_count [expr {2 * int(($north_edge - $north_first) / $metal5_pitch)}]
}
foreach {first count} [list $first_strap $south_count $north_first $north_count] {
  add_pdn_stripe -grid spread -layer Metal5 -width $metal5_width \
    -spacing [expr {$metal5_pitch / 2 - $metal5_width}] -pitch $metal5_pitch \
    -offset $first -number_of_straps $count
}
set margin [expr {[lindex $edges 1] / double($dbu)}]
set die_top [expr {[$die yMax] / double($dbu)}]
set spacing 2.0
set pair [expr {2 * $margin_strap_width + $spacing}]
foreach low [list 0.0 [expr {$die_top - $margin}]] {
  add_pdn_stripe -grid spread -layer Metal5 -width $margin_strap_width \
    -spacing $spacing -pitch [expr {2 * ($margin_strap_width + $spacing)}] \
    -offset [expr {$low + ($margin - $pair) / 2 + $margin_strap_width / 2}] -number_of_straps 2
}
add_pdn_connect -grid spread -layers {Metal5 TopMetal1}

# The SRAMs are turned, so their Metal4 supply pins run east to west and
# only the TopMetal1 straps cross them.
define_pdn_grid -name sram -macro -cells $srams -grid_over_boundary
add_pdn_connect -grid sram -layers {Metal4 TopMetal1}
pdngen

# The margin straps reach the die edge, where pdngen makes pins of them too.
# The block's supply pins are its TopMetal1 straps alone, so the pins are
# made again from those.
foreach net_name {VDD VSS} {
  foreach bterm [[$block findNet $net_name] getBTerms] {
    set kept {}
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[$box getTechLayer] eq $topmetal1} {
          lappend kept [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
      odb::dbBPin_destroy $bpin
    }
    set bpin [odb::dbBPin_create $bterm]
    foreach rect $kept {
      odb::dbBox_create $bpin $topmetal1 {*}$rect
    }
    $bpin setPlacementStatus FIRM
  }
}

write_db $::env(BUILD)/pdn.odb
