source flow/part_settings.tcl
source flow/common.tcl

set_thread_count $threads
read_kit slow_1p08V_125C $srams
read_db $::env(BUILD)/scan_swap.odb
connect_supplies
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]

# The grid is built in two passes. pdngen counts rails as unconnected
# wherever a Metal5 strap of the same grid lies between them and TopMetal1,
# so the rails and TopMetal1 come first, and Metal5 joins them as a second
# grid over the existing wires.

# rails and topmetal1
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer -starts_with POWER
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins

# The pair under the tap lands on the chip's two 30 um landings. Next to it
# the straps are wider and denser, so that the current turns south before it
# has to spread sideways on Metal5.
set tap_x [expr {$die_width / 2}]
set tap_left [expr {$tap_x - $tap_pitch / 2 - $tap_width / 2}]
set tap_right [expr {$tap_x + $tap_pitch / 2 + $tap_width / 2}]
set strap_sets [list [list $tap_left $tap_width $tap_width $tap_pitch]]
set band_left [expr {$tap_x - $tap_band}]
set band_right [expr {$tap_x + $tap_band}]

set x [expr {$tap_right + $tap_strap_pitch / 2 - $tap_strap_width}]
while {$x + $tap_strap_pitch <= $band_right} {
  lappend strap_sets [list $x $tap_strap_width $ground_strap_width [expr {$tap_strap_pitch / 2}]]
  set x [expr {$x + $tap_strap_pitch}]
}
while {$x + $outer_strap_pitch / 2 + 2 * $outer_strap_width <= $die_width - [lindex $core_margins 3]} {
  lappend strap_sets [list $x $outer_strap_width $ground_strap_width [expr {$outer_strap_pitch / 2}]]
  set x [expr {$x + $outer_strap_pitch}]
}

set x [expr {$tap_left - $tap_strap_pitch}]
while {$x >= $band_left} {
  lappend strap_sets [list $x $tap_strap_width $ground_strap_width [expr {$tap_strap_pitch / 2}]]
  set x [expr {$x - $tap_strap_pitch}]
}
set x [expr {$x + $tap_strap_pitch - $outer_strap_pitch}]
while {$x >= [lindex $core_margins 2]} {
  lappend strap_sets [list $x $outer_strap_width $ground_strap_width [expr {$outer_strap_pitch / 2}]]
  set x [expr {$x - $outer_strap_pitch}]
}

# An offset counts from the core, which stands back from the outline, to
# the middle of the first strap.
lassign $core_margins core_bottom core_top core_left
foreach set $strap_sets {
  lassign $set x power_width ground_width step
  set centre [expr {$x + $power_width / 2 - $core_left}]
  add_pdn_stripe -grid core -layer TopMetal1 -nets VDD -width $power_width -pitch [expr {2 * $step}] \
    -offset $centre -number_of_straps 1 -extend_to_boundary
  add_pdn_stripe -grid core -layer TopMetal1 -nets VSS -width $ground_width -pitch [expr {2 * $step}] \
    -offset [expr {$centre + $step}] -number_of_straps 1 -extend_to_boundary
}
puts "topmetal1: [llength $strap_sets] strap pairs, tap pair at [lindex $strap_sets 0 0] um"
# A via stack as wide as the strap would close Metal2 to Metal4 under every
# wide strap, so the stacks from the rails are kept narrow.
add_pdn_connect -grid core -layers {Metal1 TopMetal1} -max_columns $rail_via_columns
pdngen

# tap bars
# A TopMetal1 bar along the outer edge joins each landing to the straps of
# its own net on its own side of the tap, power to the west and ground to
# the east, so the current turns south on several straps at once rather
# than spreading sideways on Metal5 and the rails. Straps of the other net
# stop short of the bar, and their rails in its band are fed from both ends.
# The bar stands back from the edge, because the top carries every strap on
# across the margin and a shortened strap's continuation must clear it.
set topmetal1 [$tech findLayer TopMetal1]
set metal1 [$tech findLayer Metal1]
set bar_top [expr {[$die yMax] - round($tap_bar_gap * $dbu)}]
set bar_bottom [expr {$bar_top - round($tap_bar_height * $dbu)}]
set strap_end [expr {$bar_bottom - round($tap_bar_gap * $dbu)}]
foreach net_name {VDD VSS} {
  set straps($net_name) {}
  foreach wire [[$block findNet $net_name] getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $topmetal1} {
        lappend straps($net_name) $box
      }
    }
  }
}

set reach [expr {round($tap_bar_reach * $dbu)}]
set power_tap [expr {round($tap_left * $dbu)}]
set ground_tap [expr {round($tap_right * $dbu)}]
set west $power_tap
foreach box $straps(VDD) {
  if {[$box xMin] >= $power_tap - $reach && [$box xMin] < $west} {
    set west [$box xMin]
  }
}
set east $ground_tap
foreach box $straps(VSS) {
  if {[$box xMax] <= $ground_tap + $reach && [$box xMax] > $east} {
    set east [$box xMax]
  }
}
set tap_span [expr {round($tap_width * $dbu)}]
set bars [list VDD VSS $west [expr {$power_tap + $tap_span}] VSS VDD [expr {$ground_tap - $tap_span}] $east]

foreach {net_name other low high} $bars {
  odb::dbSBox_create [lindex [[$block findNet $net_name] getSWires] 0] $topmetal1 $low $bar_bottom $high $bar_top STRIPE
  set cuts($other) {}
  foreach box $straps($other) {
    if {[$box xMax] < $low || [$box xMin] > $high} {
      continue
    }
    set left [$box xMin]
    set right [$box xMax]
    odb::dbSBox_create [$box getSWire] $topmetal1 $left [$box yMin] $right $strap_end STRIPE
    odb::dbSBox_destroy $box
    lappend cuts($other) [list $left $right]
  }
  # Stacks may carry patches of Metal2 to Metal4 beside their vias, and
  # those go with them.
  set stacks {}
  foreach wire [[$block findNet $other] getSWires] {
    foreach box [$wire getWires] {
      if {(![$box isVia] && [$box getTechLayer] in [list $metal1 $topmetal1]) || [$box yCenter] < $strap_end} {
        continue
      }
      foreach span $cuts($other) {
        if {[$box xCenter] > [lindex $span 0] && [$box xCenter] < [lindex $span 1]} {
          lappend stacks $box
          break
        }
      }
    }
  }
  set clear_bottom [expr {$strap_end - round($tap_clear_depth * $dbu)}]
  set tap_low [expr {$net_name eq "VDD" ? $power_tap : $ground_tap - $tap_span}]
  foreach wire [[$block findNet $net_name] getSWires] {
    foreach box [$wire getWires] {
      if {([$box isVia] || [$box getTechLayer] ni [list $metal1 $topmetal1]) &&
          [$box yCenter] < $strap_end && [$box yCenter] > $clear_bottom &&
          [$box xCenter] > $tap_low && [$box xCenter] < $tap_low + $tap_span} {
        lappend stacks $box
      }
    }
  }
  foreach box $stacks {
    odb::dbSBox_destroy $box
  }

  # The supply pins follow the shortened straps.
  foreach bterm [[$block findNet $other] getBTerms] {
    foreach pin [$bterm getBPins] {
      set kept {}
      set changed 0
      foreach box [$pin getBoxes] {
        set rect [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        foreach span $cuts($other) {
          if {[$box xMin] >= [lindex $span 0] && [$box xMax] <= [lindex $span 1] && [$box yMax] > $strap_end} {
            set changed 1
            set rect [expr {[$box yMin] >= $strap_end ? {} : [lreplace $rect 4 4 $strap_end]}]
            break
          }
        }
        if {$rect ne {}} {
          lappend kept $rect
        }
      }
      if {$changed} {
        odb::dbBPin_destroy $pin
        set pin [odb::dbBPin_create $bterm]
        foreach rect $kept {
          odb::dbBox_create $pin {*}$rect
        }
        $pin setPlacementStatus FIRM
      }
    }
  }
  puts "topmetal1: $net_name bar of [format %.2f [expr {($high - $low) / double($dbu)}]] um, [llength $cuts($other)] $other straps shortened"
}

# metal5 and srams
# Each Metal5 strap lies midway between two rails, clear of the via stacks
# from the rails, so that it meets every TopMetal1 strap of its net with a
# via of its own. The straps are denser in the band along the north edge,
# where the current from the tap spreads sideways.
pdngen -reset
define_pdn_grid -existing
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name spread -voltage_domains CORE -starts_with POWER
set row_height 3.78
set core_height [expr {$die_height - $core_bottom - $core_top}]
set first_strap [expr {1.5 * $row_height}]
set near_bottom [expr {$core_height - $metal5_near_depth}]
set far_count [expr {int(($near_bottom - $first_strap) / $metal5_pitch)}]
set near_first [expr {$first_strap + $far_count * $metal5_pitch}]
set near_count [expr {int(($core_height - $near_first) / $metal5_near_pitch)}]
add_pdn_stripe -grid spread -layer Metal5 -width $metal5_width \
  -spacing [expr {$metal5_pitch / 2 - $metal5_width}] -pitch $metal5_pitch \
  -offset $first_strap -number_of_straps [expr {2 * $far_count}]
foreach net_name $metal5_near_nets offset [list $near_first [expr {$near_first + $metal5_near_pitch / 2}]] {
  add_pdn_stripe -grid spread -layer Metal5 -nets $net_name -width $metal5_near_width -pitch $metal5_near_pitch \
    -offset $offset -number_of_straps $near_count
}
add_pdn_connect -grid spread -layers {Metal5 TopMetal1}

# Over the SRAMs, where no rail lies below, the Metal5 straps are wide and
# carry the SRAMs' current, most of the partition's, west from the tap.
define_pdn_grid -name sram -macro -cells $srams -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width $sram_strap_width \
  -spacing [expr {$sram_strap_pitch / 2 - $sram_strap_width}] -pitch $sram_strap_pitch -offset $sram_strap_width
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
pdngen

# rungs past the sram edge
# Where no strap of a net spans an SRAM's east edge, as under the tap pair,
# the net's current could cross from the straps over the SRAM to those over
# the logic only in the bands between the pairs. Metal5 rungs, midway
# between two rails and clear of the other net, join the last strap of the
# net over the SRAM to the first one past its halo at every free row.
set metal5 [$tech findLayer Metal5]
set row_bottom [[[lindex [$block getRows] 0] getBBox] yMin]
set row_step [expr {round($row_height * $dbu)}]
set half_width [expr {round($metal5_width * $dbu / 2)}]
set clearance [expr {round($metal5_clearance * $dbu)}]
set halo [expr {round($sram_halo * $dbu)}]
foreach net_name {VDD VSS} {
  set straps($net_name) {}
  set metal5_boxes($net_name) {}
  foreach wire [[$block findNet $net_name] getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia]} {
        continue
      }
      set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      if {[$box getTechLayer] eq $topmetal1 && [$box getDY] > [$die getDY] / 2} {
        lappend straps($net_name) $rect
      } elseif {[$box getTechLayer] eq $metal5} {
        lappend metal5_boxes($net_name) $rect
      }
    }
  }
}

set rungs 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $srams} {
    continue
  }
  set macro [$inst getBBox]
  set edge [expr {[$macro xMax] + $halo}]
  foreach net_name {VDD VSS} other {VSS VDD} {
    set inside {}
    set outside {}
    foreach strap $straps($net_name) {
      lassign $strap left bottom right top
      if {$left < [$macro xMax] && ($inside eq {} || $left > [lindex $inside 0])} {
        set inside $strap
      }
      if {$right > $edge && ($outside eq {} || $right < [lindex $outside 2])} {
        set outside $strap
      }
    }
    if {$inside eq {} || $outside eq {} || $inside eq $outside} {
      continue
    }
    set left [lindex $inside 0]
    set right [lindex $outside 2]
    set wire [lindex [[$block findNet $net_name] getSWires] 0]
    set first [expr {int(ceil(double([$macro yMin] - $row_bottom) / $row_step))}]
    set last [expr {int(([$macro yMax] - $row_bottom) / $row_step) - 1}]
    for {set row $first} {$row <= $last} {incr row} {
      set centre [expr {$row_bottom + round(($row + 0.5) * $row_step)}]
      set bottom [expr {$centre - $half_width}]
      set top [expr {$centre + $half_width}]
      # A rung keeps clear of the other net, and either overlaps a strap of
      # its own net by half its width or keeps clear of that too.
      set free 1
      foreach box [concat $metal5_boxes($other) $metal5_boxes($net_name)] {
        lassign $box box_left box_bottom box_right box_top
        if {$box_left >= $right + $clearance || $box_right <= $left - $clearance ||
            $box_bottom >= $top + $clearance || $box_top <= $bottom - $clearance} {
          continue
        }
        if {$box in $metal5_boxes($net_name) && $box_bottom <= $centre && $box_top >= $centre} {
          continue
        }
        set free 0
        break
      }
      if {$free} {
        odb::dbSBox_create $wire $metal5 $left $bottom $right $top STRIPE
        lappend metal5_boxes($net_name) [list $left $bottom $right $top]
        incr rungs
      }
    }
  }
}
puts "sram rungs: $rungs"

# The rungs get their vias to TopMetal1 from a last pass over the wires.
pdngen -reset
define_pdn_grid -existing
add_pdn_connect -grid existing_grid -layers {Metal5 TopMetal1}
pdngen

write_db $::env(BUILD)/pdn.odb
