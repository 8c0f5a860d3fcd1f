# The platform's views of the kit come first, as sign-off reads them, and
# the kit's own only where the platform has none.
proc kit_file {folder name} {
  set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2/$folder/$name
  if {[file exists $platform]} {
    return $platform
  }
  set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
  foreach library {sg13g2_stdcell sg13g2_sram} {
    if {[file exists $kit/$library/$folder/$name]} {
      return $kit/$library/$folder/$name
    }
  }
  error "no $folder file $name in the platform or the kit"
}

proc read_kit {corner macros} {
  read_lef [kit_file lef sg13g2_tech.lef]
  read_lef [kit_file lef sg13g2_stdcell.lef]
  foreach macro $macros {
    read_lef [kit_file lef $macro.lef]
  }
  read_liberty [kit_file lib sg13g2_stdcell_$corner.lib]
  # the SRAMs are characterized at -55 C where the cells use -40 C
  set sram_corner [string map {m40C m55C} $corner]
  foreach macro $macros {
    read_liberty [kit_file lib ${macro}_$sram_corner.lib]
  }
}

proc set_wire_values {} {
  source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
  set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
}

proc make_layer_tracks {} {
  foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
  }
  make_tracks TopMetal1 -x_offset 1.14 -x_pitch 2.28 -y_offset 1.14 -y_pitch 2.28
  make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
}

proc connect_supplies {} {
  add_global_connection -net VDD -pin_pattern {^VDD$} -power
  add_global_connection -net VDD -pin_pattern {^VDD!$} -power
  add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
  add_global_connection -net VSS -pin_pattern {^VSS$} -ground
  add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
  global_connect
}

proc instances_of {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [[$inst getMaster] getName]]} {
      dict set found [$inst getName] $inst
    }
  }
  set sorted {}
  foreach name [lsort -dictionary [dict keys $found]] {
    lappend sorted [dict get $found $name]
  }
  return $sorted
}

# A name stands for the port or all bits of the bus, and a pattern with a
# wildcard (occ_*) for every port that it matches.
proc port_bits {name} {
  if {[string first * $name] >= 0} {
    set ports [get_ports $name]
  } else {
    set ports [get_ports -quiet "$name\\\[*\\\]"]
  }
  if {![llength $ports]} {
    set ports [get_ports $name]
  }
  set bits {}
  foreach port $ports {
    lappend bits [get_full_name $port]
  }
  return [lsort -dictionary $bits]
}

proc row_span {groups step gap} {
  set count 0
  set bits {}
  foreach group $groups {
    foreach name $group {
      foreach bit [port_bits $name] {
        if {$bit ni $bits} {
          lappend bits $bit
          incr count
        }
      }
    }
  }
  expr {$count * $step + ([llength $groups] - 1) * $gap}
}

# Pins go one after another along an edge, group by group, and take the
# layers in turn.
proc place_pin_row {groups edge start step gap layers} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set die [[ord::get_db_block] getDieArea]
  set right [expr {[$die xMax] / double($dbu)}]
  set top [expr {[$die yMax] / double($dbu)}]
  set position $start
  set index 0
  set placed {}
  foreach group $groups {
    foreach name $group {
      foreach bit [port_bits $name] {
        if {$bit in $placed} {
          continue
        }
        set layer [lindex $layers [expr {$index % [llength $layers]}]]
        set location [dict get [list east [list $right $position] west [list 0 $position] \
          north [list $position $top] south [list $position 0]] $edge]
        place_pin -pin_name $bit -layer $layer -location $location -force_to_die_boundary
        lappend placed $bit
        set position [expr {$position + $step}]
        incr index
      }
    }
    set position [expr {$position + $gap}]
  }
  puts "pins: $index on the $edge edge from $start to $position um"
  return $placed
}

proc check_pins_placed {placed} {
  foreach port [get_ports *] {
    if {[get_full_name $port] ni $placed} {
      error "port [get_full_name $port] has no place in the pin groups"
    }
  }
}

proc clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set next NULL
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        foreach input [[$term getInst] getITerms] {
          if {[$input isInputSignal] && [[$input getMTerm] getName] in {A CLK}} {
            set next [$input getNet]
          }
        }
      }
    }
    set net $next
  }
  return ""
}

# Every SRAM output goes straight into a register, which is placed against
# the halo right across from its pin, in the rows nearest the pin edge, and
# held there through the placer. The nets between are kept from repair,
# which would otherwise buffer them.
proc place_output_registers {halo} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set halo [expr {round($halo * $dbu)}]
  set rows [$block getRows]
  set site [[lindex $rows 0] getSite]
  set site_width [$site getWidth]
  set row_height [$site getHeight]
  set row_x [[[lindex $rows 0] getBBox] xMin]
  set row_y [[[lindex $rows 0] getBBox] yMin]
  set count 0
  foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock] || ![string match RM_IHPSG13_* [[$macro getMaster] getName]]} {
      continue
    }
    set box [$macro getBBox]
    set registers {}
    foreach iterm [$macro getITerms] {
      set net [$iterm getNet]
      if {![string match *DOUT* [[$iterm getMTerm] getName]] || $net eq "NULL"} {
        continue
      }
      foreach sink [$net getITerms] {
        if {[[$sink getMTerm] getName] eq "D" && [[$sink getInst] findITerm CLK] ne "NULL"} {
          lassign [$iterm getAvgXY] found x y
          lappend registers [list $x $y [$sink getInst]]
          $net setDoNotTouch 1
        }
      }
    }
    if {![llength $registers]} {
      continue
    }

    # pin edge
    lassign [lindex $registers 0] x y
    set distances [list \
      bottom [expr {abs($y - [$box yMin])}] top [expr {abs($y - [$box yMax])}] \
      left [expr {abs($x - [$box xMin])}] right [expr {abs($x - [$box xMax])}]]
    set side [lindex [lsort -stride 2 -index 1 -integer $distances] 0]

    if {$side in {bottom top}} {
      # rows along the edge, filled from the pin outward
      set registers [lsort -integer -index 0 $registers]
      if {$side eq "bottom"} {
        set first [expr {$row_y + (([$box yMin] - $halo - $row_height - $row_y) / $row_height) * $row_height}]
        set step [expr {-$row_height}]
      } else {
        set first [expr {$row_y + (([$box yMax] + $halo - $row_y + $row_height - 1) / $row_height) * $row_height}]
        set step $row_height
      }
      set cursors {}
      foreach register $registers {
        lassign $register x y inst
        set width [[$inst getMaster] getWidth]
        set want [expr {$row_x + (($x - $width / 2 - $row_x) / $site_width) * $site_width}]
        set row 0
        while {[dict exists $cursors $row] && [dict get $cursors $row] > $want} {
          incr row
        }
        set left [expr {[dict exists $cursors $row] ? max($want, [dict get $cursors $row]) : $want}]
        dict set cursors $row [expr {$left + $width}]
        set bottom [expr {$first + $row * $step}]
        $inst setOrient [expr {(($bottom - $row_y) / $row_height) % 2 ? "MX" : "R0"}]
        $inst setLocation $left $bottom
        $inst setPlacementStatus FIRM
        incr count
      }
    } else {
      # one column beside the edge, a row for each register
      set registers [lsort -integer -index 1 $registers]
      set used {}
      foreach register $registers {
        lassign $register x y inst
        set width [[$inst getMaster] getWidth]
        if {$side eq "right"} {
          set left [expr {$row_x + (([$box xMax] + $halo - $row_x + $site_width - 1) / $site_width) * $site_width}]
        } else {
          set left [expr {$row_x + (([$box xMin] - $halo - $width - $row_x) / $site_width) * $site_width}]
        }
        set index [expr {($y - $row_y) / $row_height}]
        while {$index in $used} {
          incr index
        }
        lappend used $index
        set bottom [expr {$row_y + $index * $row_height}]
        $inst setOrient [expr {$index % 2 ? "MX" : "R0"}]
        $inst setLocation $left $bottom
        $inst setPlacementStatus FIRM
        incr count
      }
    }
  }
  puts "srams: $count output registers placed at their pins"
}

proc release_output_registers {} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "FIRM" && ![[$inst getMaster] isBlock]} {
      $inst setPlacementStatus PLACED
    }
  }
}

proc report_stage {name} {
  set reports $::env(BUILD)/reports
  file mkdir $reports
  report_checks -path_delay max -group_path_count 20 -sort_by_slack -fields {slew cap fanout} -digits 3 > $reports/${name}_paths.txt
  report_tns -digits 3 > $reports/${name}_summary.txt
  report_wns -digits 3 >> $reports/${name}_summary.txt
  report_worst_slack -max -digits 3 >> $reports/${name}_summary.txt
  report_worst_slack -min -digits 3 >> $reports/${name}_summary.txt
  report_design_area >> $reports/${name}_summary.txt
  puts "$name: [exec cat $reports/${name}_summary.txt]"
}
