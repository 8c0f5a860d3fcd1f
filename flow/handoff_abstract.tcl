source flow/handoff_common.tcl

read_level {slow}
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set die [$block getDieArea]
set topmetal1 [[ord::get_db_tech] findLayer TopMetal1]
set tap [expr {round($tap_width * $dbu)}]

# edge taps
# Each partition's tap pair is its only pair of TopMetal1 straps as wide as
# a landing, and its landings lie where the pair meets the die edge beside
# the partition.
set landings {}
foreach inst [instances_of $partition] {
  set box [$inst getBBox]
  if {[$die yMax] - [$box yMax] < [$box yMin] - [$die yMin]} {
    set bottom [expr {[$die yMax] - $tap}]
  } else {
    set bottom [$die yMin]
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach shape [$iterm getGeometries] {
      lassign $shape layer rect
      if {$layer eq $topmetal1 && [$rect dx] == $tap && [$rect dy] > [$box getDY] / 2} {
        dict set landings [list [$rect xMin] $bottom] [[$iterm getNet] getName]
      }
    }
  }
}

# centre tap
# The spine's tap pair stands half the tap pitch either side of the die
# centre, and its landings are centred on the die.
set centre_x [expr {([$die xMin] + [$die xMax]) / 2}]
set centre_y [expr {([$die yMin] + [$die yMax]) / 2}]
set reach [expr {round($tap_pitch * $dbu / 2) + 1}]
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach sbox [$swire getWires] {
      set middle [expr {([$sbox xMin] + [$sbox xMax]) / 2}]
      if {[$sbox getTechLayer] eq $topmetal1 && [$sbox getDX] == $tap && abs($middle - $centre_x) <= $reach
        && [$sbox yMin] <= $centre_y - $tap / 2 && [$sbox yMax] >= $centre_y + $tap / 2} {
        dict set landings [list [$sbox xMin] [expr {$centre_y - $tap / 2}]] $net_name
      }
    }
  }
}

foreach net_name {VDD VSS} {
  set count [llength [lsearch -all [dict values $landings] $net_name]]
  if {$count != 5} {
    error "found $count tap landings of $net_name, where the chip has five"
  }
}

# supply pins
# The routed layout keeps a supply pin on every TopMetal1 strap, which the
# top's own checks need. The chip's trunks may reach the block only at the
# five taps, where the drop was measured, so the abstract offers the landings
# alone. The pins are changed in this session only, and never saved.
foreach net_name {VDD VSS} {
  set bterm [$block findBTerm $net_name]
  foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
  }
  dict for {corner net} $landings {
    if {$net ne $net_name} {
      continue
    }
    lassign $corner x y
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin $topmetal1 $x $y [expr {$x + $tap}] [expr {$y + $tap}]
    $bpin setPlacementStatus FIRM
    puts [format "landing: %s at (%.2f %.2f) um" $net_name [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  }
}

write_abstract_lef -bloat_occupied_layers $::env(OUT)
