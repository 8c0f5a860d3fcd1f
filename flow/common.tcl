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

# The SRAMs' Liberty is always the kit's. The platform's copy gives the
# output capacitance limit as "6.4e-14", which reads as almost nothing and
# flags every DOUT pin, where the kit's view gives 0.064 pF.
proc sram_liberty {macro corner} {
  # the SRAMs are characterized at -55 C where the cells use -40 C
  set sram_corner [string map {m40C m55C} $corner]
  return $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${macro}_$sram_corner.lib
}

proc read_kit_lefs {macros} {
  read_lef [kit_file lef sg13g2_tech.lef]
  read_lef [kit_file lef sg13g2_stdcell.lef]
  foreach macro $macros {
    read_lef [kit_file lef $macro.lef]
  }
}

proc read_kit {corner macros} {
  read_kit_lefs $macros
  read_liberty [kit_file lib sg13g2_stdcell_$corner.lib]
  foreach macro $macros {
    read_liberty [sram_liberty $macro $corner]
  }
}

# Repair sees the slow and the fast corner at once, each with its own cells
# and SRAMs.
set corner_names {
  slow slow_1p08V_125C
  typ typ_1p20V_25C
  fast fast_1p32V_m40C
}

proc read_kit_corners {names macros} {
  read_kit_lefs $macros
  define_corners {*}$names
  foreach name $names {
    set corner [dict get $::corner_names $name]
    read_liberty -corner $name [kit_file lib sg13g2_stdcell_$corner.lib]
    foreach macro $macros {
      read_liberty -corner $name [sram_liberty $macro $corner]
    }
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

# The constraints are read again once the tree stands, so that the port
# budgets count from the registers' mean clock arrival. A name that matches
# nothing stops the stage.
proc read_stage_sdc {mode} {
  set ::env(SDC_MODE) $mode
  set ::clock_tree_built 1
  read_checked_sdc $::env(SDC)
  set_propagated_clock [all_clocks]
  # A later read keeps the case analysis of an earlier one.
  if {$mode eq "scan_free"} {
    unset_case_analysis [get_ports {scan_en test_mode}]
  }
}

proc read_checked_sdc {file} {
  sta::redirect_string_begin
  set failed [catch {read_sdc $file} message]
  set text [sta::redirect_string_end]
  puts -nonewline $text
  if {$failed} {
    error "constraints $file: $message"
  }
  set unmatched [regexp -all -line {not found|does nothing} $text]
  if {$unmatched} {
    error "constraints $file: $unmatched lines name objects that do not exist"
  }
}

proc check_constrained {} {
  sta::redirect_string_begin
  check_setup -verbose -unconstrained_endpoints -generated_clocks -loops
  set text [sta::redirect_string_end]
  if {[string trim $text] ne ""} {
    puts $text
    error "timing setup: unconstrained endpoints, loops or unclocked generated clocks"
  }
  puts "constraints: every endpoint is constrained"
}

proc check_supplies {} {
  foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
      error "supply $net is not connected throughout: $message"
    }
  }
  set open 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        incr open
      }
    }
  }
  if {$open} {
    error "$open supply pins are on no net"
  }
  puts "supplies: every supply pin is on its net and both grids are whole"
}

# Every SRAM stands inside the core, on the manufacturing grid, fixed, and
# clear of every other SRAM.
proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] \
      || [$box yMax] > [$core yMax]} {
      error "macro $name lies outside the core"
    }
    if {$grid > 0 && ([$box xMin] % $grid || [$box yMin] % $grid)} {
      error "macro $name is off the manufacturing grid"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      error "macro $name is not fixed ([$inst getPlacementStatus])"
    }
    foreach {other other_box} $boxes {
      if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax] \
        && [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
        error "macros $name and $other overlap"
      }
    }
    lappend boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  puts "macros: [expr {[llength $boxes] / 2}] inside the core, on the grid and apart"
}

# Scan enable must reach its registers through a buffer tree, not from one
# driver, since it switches at speed in capture.
proc check_scan_enable {limit} {
  set block [ord::get_db_block]
  set pending [list [[$block findBTerm scan_en] getNet]]
  set nets 0
  set worst 0
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    incr nets
    set loads 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      incr loads
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[string match sg13g2_buf_* [$master getName]] || [string match sg13g2_inv_* [$master getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      }
    }
    set worst [expr {max($worst, $loads)}]
  }
  if {$worst > $limit} {
    error "scan enable: a net of its tree drives $worst loads, over $limit"
  }
  puts "scan enable: $nets nets in its tree, at most $worst loads each"
}

proc report_corners {name} {
  set reports $::env(BUILD)/reports
  file mkdir $reports
  report_checks -path_delay max -group_path_count 20 -sort_by_slack -fields {slew cap fanout} -digits 3 \
    > $reports/${name}_setup.txt
  report_checks -path_delay min -group_path_count 20 -sort_by_slack -fields {slew cap fanout} -digits 3 \
    > $reports/${name}_hold.txt
  set summary $reports/${name}_summary.txt
  set out [open $summary w]
  foreach corner [sta::corners] {
    set corner [$corner name]
    puts $out [format "%s %s: wns max %.3f, tns max %.3f, worst slack max %.3f, worst slack min %.3f, tns min %.3f" \
      $name $corner [worst_negative_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
      [worst_slack -max -corner $corner] [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
  }
  close $out
  report_design_area >> $summary
  puts [exec cat $summary]
}

# Clock arrival at every register and SRAM clock pin, the latest over the
# corners loaded, and each SRAM's lead over the registers that take its
# read data.
proc report_clock_arrivals {name} {
  set file [open $::env(BUILD)/reports/${name}_clocks.txt w]
  set arrivals {}
  foreach pin [get_pins -hierarchical */CLK] {
    if {[llength [get_pins -quiet -of_objects [get_cells -of_objects $pin] -filter "name == GCLK"]]} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {[string is double -strict $arrival]} {
      lappend arrivals $arrival
    }
  }
  set arrivals [lsort -real $arrivals]
  set line [format "%s: %d register clock pins, insertion %.3f to %.3f ns, skew %.3f ns" $name \
    [llength $arrivals] [lindex $arrivals 0] [lindex $arrivals end] [expr {[lindex $arrivals end] - [lindex $arrivals 0]}]]
  puts $line
  puts $file $line
  set leads {}
  foreach inst [instances_of RM_IHPSG13_*] {
    foreach iterm [$inst getITerms] {
      set pin_name [[$iterm getMTerm] getName]
      if {![string match *CLK $pin_name] || [$iterm getNet] eq "NULL"} {
        continue
      }
      set port [string index $pin_name 0]
      set captures {}
      foreach out [$inst getITerms] {
        if {![string match ${port}_DOUT* [[$out getMTerm] getName]] || [$out getNet] eq "NULL"} {
          continue
        }
        foreach sink [[$out getNet] getITerms] {
          if {[$sink isInputSignal] && [[$sink getInst] findITerm CLK] ne "NULL"} {
            lappend captures [get_property [get_pins [[$sink getInst] getName]/CLK] arrival_max_rise]
          }
        }
      }
      set sram [get_property [get_pins [$inst getName]/$pin_name] arrival_max_rise]
      if {[llength $captures]} {
        set lead [expr {[tcl::mathop::+ {*}$captures] / [llength $captures] - $sram}]
        lappend leads $lead
        puts $file [format "  %s/%s at %.3f ns, %.3f ns ahead of its %d read registers" [$inst getName] $pin_name \
          $sram $lead [llength $captures]]
      } else {
        puts $file [format "  %s/%s at %.3f ns" [$inst getName] $pin_name $sram]
      }
    }
  }
  set leads [lsort -real $leads]
  set line [format "%s: SRAM clocks %.3f to %.3f ns ahead of their read registers" $name [lindex $leads 0] [lindex $leads end]]
  puts $line
  puts $file $line
  close $file
}

proc sram_clock_pins {} {
  set pins {}
  foreach inst [instances_of RM_IHPSG13_*] {
    lappend pins {*}[get_pins [$inst getName]/*CLK]
  }
  return $pins
}

# Open items stand in signoff/pending, one a line, keyed LEVEL:CHECK or
# LEVEL:CHECK:ITEM. A miss that has no key there stops the flow.
proc pending_listed {key} {
  set pending signoff/pending
  if {[info exists ::env(PENDING)]} {
    set pending $::env(PENDING)
  }
  set file [open $pending]
  set lines [split [read $file] "\n"]
  close $file
  foreach line $lines {
    set listed [lindex [split [string trim $line]] 0]
    if {$listed eq $key || [string match $listed:* $key]} {
      return 1
    }
  }
  return 0
}

# The router writes its report even when it is empty, so a missing one
# means that the route did not finish.
proc check_router_drc {report} {
  if {![file exists $report]} {
    error "no router report $report"
  }
  set file [open $report]
  set count [regexp -all -line {^\s*violation type} [read $file]]
  close $file
  puts "router: $count violations after detailed routing"
  if {$count && ![pending_listed $::level:routing:router_violations]} {
    error "the router left $count violations ($report), and signoff/pending does not list them"
  }
}

# Every signal net with more than one pin carries a wire after detailed
# routing.
proc check_routed {} {
  set unrouted {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
      continue
    }
    if {[$net getWire] eq "NULL"} {
      lappend unrouted [$net getName]
    }
  }
  if {[llength $unrouted]} {
    error "[llength $unrouted] nets have no wire, such as [lindex $unrouted 0]"
  }
  puts "routing: every signal net is routed"
}

proc check_antenna_count {count} {
  if {$count && ![pending_listed $::level:antenna]} {
    error "$count nets break the antenna rules, and signoff/pending does not list them"
  }
}

# Negative setup or hold slack stops the flow unless its item, such as
# prach_part:slack:setup/func/slow, is listed.
proc check_slack {mode corner} {
  set failed {}
  foreach {kind sign} {setup max hold min} {
    set slack [worst_slack -$sign]
    puts [format "slack: %s %s %s %.3f ns" $kind $mode $corner $slack]
    if {$slack < 0 && ![pending_listed $::level:slack:$kind/$mode/$corner]} {
      lappend failed [format "%s %.3f ns" $kind $slack]
    }
  }
  if {[llength $failed]} {
    error "negative slack in $mode at $corner that signoff/pending does not list: [join $failed {, }]"
  }
}

# OpenROAD extracts every routed layout, because the router's own extraction
# counts far less resistance on stepped wires than OpenROAD's, which sign-off
# uses (780 against 2,089 ohms on one long net, 0.30 ns of slack). The kit's
# rules are nominal, and the slow and fast corners' SPEF is the nominal one
# with its capacitance scaled by the corner's factor.
proc write_corner_spefs {prefix {extra_lefs {}}} {
  write_def ${prefix}_extract.def
  set lefs [list [kit_file lef sg13g2_tech.lef] [kit_file lef sg13g2_stdcell.lef]]
  foreach macro $::srams {
    lappend lefs [kit_file lef $macro.lef]
  }
  lappend lefs {*}$extra_lefs
  set log ${prefix}_extract.log
  if {[catch {exec env EXTRACT_LEFS=$lefs EXTRACT_DEF=${prefix}_extract.def EXTRACT_SPEF=${prefix}_typ.spef \
      openroad -no_init -exit -threads $::threads flow/extract.tcl > $log 2>@1} message]} {
    error "extraction of ${prefix}_extract.def failed ($log): $message $::errorCode"
  }
  if {![file size ${prefix}_typ.spef]} {
    error "extraction of ${prefix}_extract.def wrote no parasitics ($log)"
  }
  puts [exec grep -h -E {^extraction:|RCX-0045} $log]
  file delete ${prefix}_extract.def
  foreach {name factor} $::rc_spread {
    if {$name ne "typ"} {
      puts [exec python3 scripts/scale_spef.py ${prefix}_typ.spef ${prefix}_$name.spef --factor $factor]
    }
  }
}

proc read_corner_spefs {prefix} {
  foreach corner [sta::corners] {
    set name [$corner name]
    read_spef -corner $name ${prefix}_$name.spef
  }
}

# Liberty's and the constraints' slew, capacitance and fanout limits, as
# sign-off's electrical check holds them.
proc check_electrical {mode corner report} {
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  set text [sta::redirect_string_end]
  set file [open $report w]
  puts -nonewline $file $text
  close $file
  set count [regexp -all -line {VIOLATED} $text]
  puts "electrical: $count pins over their limits in $mode at $corner"
  if {$count && ![pending_listed $::level:electrical:slew/$mode/$corner]} {
    error "$count pins over their slew, capacitance or fanout limits in $mode at $corner ($report), and signoff/pending does not list them"
  }
}

# Items {x y object} are taken in bands of rows as high as the reach, west
# to east and back, and cut into runs of at most size items, each within
# reach of its first item.
proc location_groups {items size reach} {
  set keyed {}
  foreach item $items {
    lassign $item x y
    set band [expr {int($y / $reach)}]
    lappend keyed [list $band [expr {$band % 2 ? -$x : $x}] $item]
  }
  set keyed [lsort -integer -index 0 [lsort -integer -index 1 $keyed]]
  set groups {}
  set group {}
  foreach entry $keyed {
    set item [lindex $entry 2]
    lassign $item x y
    if {[llength $group] == $size || ([llength $group] && abs($x - $first_x) + abs($y - $first_y) > $reach)} {
      lappend groups $group
      set group {}
    }
    if {![llength $group]} {
      lassign $item first_x first_y
    }
    lappend group $item
  }
  if {[llength $group]} {
    lappend groups $group
  }
  return $groups
}

proc group_centre {group} {
  set x 0
  set y 0
  foreach item $group {
    set x [expr {$x + [lindex $item 0]}]
    set y [expr {$y + [lindex $item 1]}]
  }
  list [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
}

proc tie_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# A constant net needs no tree, and a buffer on one goes untimed here,
# because the timer treats the whole net as constant, while sign-off times
# it. The ties and their nets are therefore kept from repair, which would
# buffer them or merge them again, from timing-driven placement on.
proc keep_tie_nets {} {
  foreach tie [instances_of sg13g2_tie*] {
    set net [[tie_output $tie] getNet]
    $tie setDoNotTouch 1
    if {$net ne "NULL"} {
      $net setDoNotTouch 1
    }
  }
}

# Once the loads stand, each tie cell's loads are split by place into
# groups, each with a tie cell of its own placed among them.
proc split_tie_nets {fanout reach} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set span [expr {round($reach * $dbu)}]
  set before 0
  set split_count 0
  set index 0
  foreach tie [instances_of sg13g2_tie*] {
    set output [tie_output $tie]
    set net [$output getNet]
    if {$net eq "NULL"} {
      continue
    }
    incr before
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lassign [$iterm getAvgXY] found x y
        lappend loads [list $x $y $iterm]
      }
    }
    if {[llength $loads] <= $fanout || [llength [$net getBTerms]]} {
      $tie setDoNotTouch 1
      $net setDoNotTouch 1
      continue
    }
    $tie setDoNotTouch 0
    $net setDoNotTouch 0
    incr split_count
    set master [$tie getMaster]
    set terminal [[$output getMTerm] getName]
    foreach group [location_groups $loads $fanout $span] {
      set split [odb::dbInst_create $block $master tie_$index]
      set split_net [odb::dbNet_create $block tie_net_$index]
      lassign [group_centre $group] x y
      $split setLocation [expr {round($x)}] [expr {round($y)}]
      $split setPlacementStatus PLACED
      [$split findITerm $terminal] connect $split_net
      foreach item $group {
        set iterm [lindex $item 2]
        $iterm disconnect
        $iterm connect $split_net
      }
      $split setDoNotTouch 1
      $split_net setDoNotTouch 1
      incr index
    }
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $net
  }
  puts "ties: $split_count of $before tie cells split by place into $index, each with at most $fanout loads within\
    $reach um"
}

# Every tie cell drives at most the fanout limit, antenna diodes aside, and
# no buffer or inverter. Spare inverters and buffers are the exception,
# since their outputs are open.
set spare_tied {spare_c*_inv_2_* spare_c*_buf_4}

proc check_tie_nets {fanout} {
  set count 0
  set exempt 0
  foreach tie [instances_of sg13g2_tie*] {
    set net [[tie_output $tie] getNet]
    if {$net eq "NULL"} {
      continue
    }
    set loads 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      if {[[[$iterm getInst] getMaster] getName] eq $::diode_cell} {
        continue
      }
      incr loads
      set spare 0
      foreach pattern $::spare_tied {
        if {[string match $pattern [[$iterm getInst] getName]]} {
          set spare 1
        }
      }
      incr exempt $spare
      if {!$spare && ([string match sg13g2_buf* [[[$iterm getInst] getMaster] getName]] \
        || [string match sg13g2_inv* [[[$iterm getInst] getMaster] getName]])} {
        error "tie cell [$tie getName] drives the buffer [[$iterm getInst] getName]"
      }
    }
    if {$loads > $fanout} {
      error "tie cell [$tie getName] drives $loads loads, more than $fanout"
    }
    incr count
  }
  puts "ties: $count tie cells, none with more than $fanout loads or a buffer but $exempt spare inverters and buffers"
}

# A clock buffer of the smaller size whose net spans more than the given
# length takes the larger size, since a long branch behind a weak driver
# arrives late once routed.
proc upsize_wide_clock_branches {span small large} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster $large]
  set count 0
  foreach inst [instances_of $small] {
    set net [[$inst findITerm X] getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
      continue
    }
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      lassign [$iterm getAvgXY] found x y
      lappend xs $x
      lappend ys $y
    }
    set length [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
      + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
    if {$length > $span} {
      $inst swapMaster $master
      incr count
    }
  }
  puts "clock tree: $count $small buffers on branches over $span um take $large"
}

# Boxes of the macros, in database units. Over a macro the router has
# Metal5 alone, which runs across; a run along the other axis goes round.
proc macro_boxes {} {
  set boxes {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend boxes [list $inst [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $boxes
}

# The length that a wire from one point to another must go round the macros
# in its way: nothing when some upright run between the two points' x is
# clear of them, else twice the distance to the nearest clear run outside.
# A gap between macros, or between a macro and the core's edge, narrower
# than the given channel (um) is crowded with the signals that cross there,
# so it counts as blocked. A macro that holds either point (the pin of an
# SRAM) and one that the wire would cross by less than a micron do not count.
proc macro_detour {boxes channel x1 y1 x2 y2 {own {}}} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set gap [expr {round($channel * $dbu)}]
  set core [$block getCoreArea]
  set low [expr {min($y1, $y2) + $dbu}]
  set high [expr {max($y1, $y2) - $dbu}]
  set left [expr {min($x1, $x2)}]
  set right [expr {max($x1, $x2)}]
  set spans {}
  foreach box $boxes {
    lassign $box inst bx1 by1 bx2 by2
    if {$inst in $own || $by1 >= $high || $by2 <= $low} {
      continue
    }
    if {$bx1 - [$core xMin] < $gap} {
      set bx1 [$block getDieArea]
      set bx1 [expr {[$bx1 xMin] - 1000 * $gap}]
    }
    if {[$core xMax] - $bx2 < $gap} {
      set bx2 [$block getDieArea]
      set bx2 [expr {[$bx2 xMax] + 1000 * $gap}]
    }
    lappend spans [list $bx1 $bx2]
  }
  set merged {}
  foreach span [lsort -integer -index 0 $spans] {
    if {[llength $merged] && [lindex $merged end 1] + $gap > [lindex $span 0]} {
      lset merged end 1 [expr {max([lindex $merged end 1], [lindex $span 1])}]
    } else {
      lappend merged $span
    }
  }
  foreach span $merged {
    lassign $span bx1 bx2
    if {$bx1 <= $left && $bx2 >= $right} {
      return [expr {2 * min($left - $bx1, $bx2 - $right)}]
    }
  }
  return 0
}

proc clock_net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# The net at the head of a net's branch (a clock gate's output or the clock
# port's net) and the number of tree buffers between the two.
proc clock_branch {net} {
  set depth 0
  while {[set driver [clock_net_driver $net]] ne "NULL"
         && [[[$driver getInst] getMaster] getName] in $::clock_buffers} {
    set net [[[$driver getInst] findITerm A] getNet]
    incr depth
  }
  return [list [$net getName] $depth]
}

# The tree builder takes straight wires, so a tree net whose loads lie on
# both sides of an SRAM stack is routed round it and arrives later than the
# tree was balanced for. A load that a net reaches only round the macros
# moves to the nearest net of the same branch and depth that reaches it
# straight and has room, so that the number of buffers on its path stays the
# same; a driver left without a load goes. Loads with no such net (a gated
# branch's first net, whose registers stand on both sides) are counted.
proc rehang_detoured_clock_loads {reach channel} {
  global clock_cluster_size
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set boxes [macro_boxes]
  set limit [expr {round($reach * $dbu)}]
  set groups {}
  set drivers {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [set driver [clock_net_driver $net]] eq "NULL"} {
      continue
    }
    if {[[[$driver getInst] getMaster] getName] ni $::clock_buffers} {
      continue
    }
    dict lappend groups [clock_branch $net] $net
    dict set drivers $net $driver
  }
  set moved 0
  set left 0
  set left_length 0
  dict for {key nets} $groups {
    foreach net $nets {
      lassign [[dict get $drivers $net] getAvgXY] found dx dy
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        lassign [$iterm getAvgXY] found sx sy
        set own [list [$iterm getInst]]
        set detour [macro_detour $boxes $channel $dx $dy $sx $sy $own]
        if {$detour <= $limit} {
          continue
        }
        set best NULL
        set best_length [expr {abs($sx - $dx) + abs($sy - $dy) + $detour}]
        foreach other $nets {
          if {$other eq $net || [clock_net_fanout $other] >= $clock_cluster_size} {
            continue
          }
          lassign [[dict get $drivers $other] getAvgXY] found ox oy
          if {[macro_detour $boxes $channel $ox $oy $sx $sy $own] > 0} {
            continue
          }
          set length [expr {abs($sx - $ox) + abs($sy - $oy)}]
          if {$length < $best_length} {
            set best $other
            set best_length $length
          }
        }
        if {$best eq "NULL"} {
          incr left
          incr left_length $detour
          continue
        }
        $iterm disconnect
        $iterm connect $best
        incr moved
      }
    }
  }
  # drivers left without a load, up the tree
  set removed 0
  set emptied 1
  while {$emptied} {
    set emptied 0
    foreach net [$block getNets] {
      if {[$net getSigType] ne "CLOCK" || [clock_net_fanout $net]} {
        continue
      }
      set driver [clock_net_driver $net]
      if {$driver eq "NULL" || [[[$driver getInst] getMaster] getName] ni $::clock_buffers} {
        continue
      }
      odb::dbInst_destroy [$driver getInst]
      odb::dbNet_destroy $net
      incr removed
      set emptied 1
    }
  }
  puts [format "clock detours: %d loads moved to a net on their side of the macros, %d buffers left without a load removed, %d loads still reached round the macros (%.0f um)" \
    $moved $removed $left [expr {$left_length / double($dbu)}]]
}

proc clock_net_fanout {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

proc clock_net_above {net} {
  set driver [net_driver $net]
  if {$driver eq "NULL"} {
    return NULL
  }
  set inst [$driver getInst]
  if {[[$inst getMaster] getName] ni $::clock_buffers} {
    return NULL
  }
  return [[$inst findITerm A] getNet]
}

proc clock_depth {net} {
  set depth 0
  while {[set net [clock_net_above $net]] ne "NULL"} {
    incr depth
  }
  return $depth
}

# The given registers are taken off their leaves and clocked by a branch of
# their own, hung from the net that is the given number of levels above
# their leaf buffers' own input, so that the branch is that much shorter.
proc advance_registers {cells levels buffer} {
  global clock_cluster_size clock_cluster_diameter
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set span [expr {round($clock_cluster_diameter * $dbu)}]

  # registers by the net that their branch hangs from
  set sources {}
  set leaves {}
  set count 0
  foreach cell $cells {
    set inst [$block findInst [get_full_name $cell]]
    if {$inst eq "NULL" || [set clock_pin [$inst findITerm CLK]] eq "NULL"} {
      continue
    }
    incr count
    set net [$clock_pin getNet]
    dict set leaves [$net getName] $net
    for {set level 0} {$level <= $levels + 1 && $net ne "NULL"} {incr level} {
      set net [clock_net_above $net]
    }
    if {$net eq "NULL"} {
      error "the clock of [$inst getName] has fewer than [expr {$levels + 2}] clock buffers in line above its leaf"
    }
    lassign [$clock_pin getAvgXY] found x y
    dict lappend sources [$net getName] [list $x $y $clock_pin]
  }

  # leaf buffers of up to a cluster's registers, under branch buffers
  # Their nets are named apart from the buffers, since a SPEF reader takes a
  # node of a net that shares an instance's name for a pin of that instance.
  set master [[ord::get_db] findMaster $buffer]
  set index 0
  dict for {name pins} $sources {
    set source [$block findNet $name]
    set buffers {}
    foreach group [location_groups $pins $clock_cluster_size $span] {
      set leaf [odb::dbInst_create $block $master port_clock_leaf_$index]
      set leaf_net [odb::dbNet_create $block port_clock_leaf_net_$index]
      $leaf_net setSigType CLOCK
      [$leaf findITerm X] connect $leaf_net
      foreach item $group {
        set clock_pin [lindex $item 2]
        $clock_pin disconnect
        $clock_pin connect $leaf_net
      }
      lassign [group_centre $group] x y
      $leaf setLocation [expr {round($x)}] [expr {round($y)}]
      $leaf setPlacementStatus PLACED
      lappend buffers [list $x $y [$leaf findITerm A]]
      incr index
    }
    set branches [expr {int(ceil([llength $buffers] / double($clock_cluster_size)))}]

    # Branches that the net has no room for hang from the nearest other nets
    # at the same depth of the tree, so that they are advanced by as much.
    set depth [clock_depth $source]
    set room [dict create]
    foreach net [[ord::get_db_block] getNets] {
      if {[$net getSigType] ne "CLOCK" || [set driver [net_driver $net]] eq "NULL"} {
        continue
      }
      if {[[[$driver getInst] getMaster] getName] ni $::clock_buffers || [clock_depth $net] != $depth} {
        continue
      }
      set free [expr {$clock_cluster_size - [net_fanout $net]}]
      if {$free > 0} {
        lassign [$driver getAvgXY] found x y
        dict set room $net [list $free $x $y]
      }
    }
    set capacity 0
    dict for {net entry} $room {
      incr capacity [lindex $entry 0]
    }
    if {$capacity < $branches} {
      error "clock nets at the depth of $name have no room for $branches more buffers"
    }

    # branches of equal size along the longer side of the leaves' spread
    set size [expr {int(ceil([llength $buffers] / double($branches)))}]
    set xs [lmap item $buffers {lindex $item 0}]
    set ys [lmap item $buffers {lindex $item 1}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set buffers [lsort -integer -index [expr {$height > $width ? 1 : 0}] $buffers]
    for {set first 0} {$first < [llength $buffers]} {incr first $size} {
      set group [lrange $buffers $first [expr {$first + $size - 1}]]
      set branch [odb::dbInst_create $block $master port_clock_branch_$index]
      set branch_net [odb::dbNet_create $block port_clock_branch_net_$index]
      $branch_net setSigType CLOCK
      lassign [group_centre $group] x y
      set chosen [expr {[dict exists $room $source] ? $source : ""}]
      if {$chosen eq ""} {
        set best {}
        dict for {net entry} $room {
          set distance [expr {abs([lindex $entry 1] - $x) + abs([lindex $entry 2] - $y)}]
          if {$best eq {} || $distance < $best} {
            set best $distance
            set chosen $net
          }
        }
      }
      [$branch findITerm A] connect $chosen
      set free [expr {[lindex [dict get $room $chosen] 0] - 1}]
      if {$free > 0} {
        dict set room $chosen [lreplace [dict get $room $chosen] 0 0 $free]
      } else {
        dict unset room $chosen
      }
      [$branch findITerm X] connect $branch_net
      foreach item $group {
        [lindex $item 2] connect $branch_net
      }
      lassign [group_centre $group] x y
      $branch setLocation [expr {round($x)}] [expr {round($y)}]
      $branch setPlacementStatus PLACED
      incr index
    }
  }

  # leaves left without a load
  set removed 0
  dict for {name net} $leaves {
    if {![net_fanout $net]} {
      odb::dbInst_destroy [[net_driver $net] getInst]
      odb::dbNet_destroy $net
      incr removed
    }
  }
  puts "early clocks: $count registers on branches from [dict size $sources] nets, $levels levels shorter,\
    $removed emptied leaf buffers removed"
}

proc keep_port_buffers {} {
  set count 0
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[string match sg13g2_buf* [[[$iterm getInst] getMaster] getName]]} {
        [$iterm getInst] setDoNotTouch 1
        incr count
      }
    }
  }
  puts "ports: $count port buffers kept from repair"
  hold_port_nets 1
}

# Where the settings ask for it, the nets from the ports to their kept
# buffers are kept from timing repair too, which can otherwise put an
# inverter pair between a port and its buffer. They are released for
# antenna repair, which must put diodes on them.
proc hold_port_nets {flag} {
  if {![info exists ::keep_port_nets] || !$::keep_port_nets} {
    return
  }
  set count 0
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set buffered [llength [$net getITerms]]
    foreach iterm [$net getITerms] {
      set master [[[$iterm getInst] getMaster] getName]
      if {![string match sg13g2_buf* $master] && $master ne $::diode_cell} {
        set buffered 0
      }
    }
    if {$buffered} {
      $net setDoNotTouch $flag
      incr count
    }
  }
  puts "ports: $count nets to port buffers [expr {$flag ? "kept from" : "released for"}] repair"
}

# Every port that reaches a cell reaches a buffer or a delay cell alone,
# antenna diodes aside.
proc check_port_buffers {} {
  set bare {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      set name [$master getName]
      if {$name ne $::diode_cell && ![string match sg13g2_buf* $name] && ![string match sg13g2_dlygate* $name]} {
        lappend bare [$bterm getName]
        break
      }
    }
  }
  if {[llength $bare]} {
    error "[llength $bare] ports meet logic with no buffer between: [join [lrange $bare 0 9] {, }]"
  }
  puts "ports: every port meets a buffer"
}

# The drop analysis of the router takes a layer's resistance from
# set_layer_rc where one is given, and the router gives each layer the
# platform's signal-wire values unasked: Metal1 at ten times the technology
# LEF's sheet resistance, vias at a tenth of its cut resistance. A grid is
# therefore analysed with the LEF's own values, given per micron of each
# layer's minimum width (in the session's kilohms) and per cut.
proc set_grid_resistance {} {
  foreach {layer ohms_per_square width} {
    Metal1 0.135 0.16 Metal2 0.103 0.20 Metal3 0.103 0.20 Metal4 0.103 0.20 Metal5 0.103 0.20
    TopMetal1 0.021 1.64 TopMetal2 0.0145 2.0
  } {
    set tech [ord::get_db_tech]
    set lef_width [expr {[[$tech findLayer $layer] getWidth] / double([$tech getDbUnitsPerMicron])}]
    if {abs($lef_width - $width) > 1e-6} {
      error "grid resistance: $layer is $lef_width um wide at least, not $width"
    }
    set_layer_rc -layer $layer -resistance [expr {$ohms_per_square / $width / 1000.0}] -capacitance 1e-10
  }
  foreach {via ohms} {Via1 20 Via2 20 Via3 20 Via4 20 TopVia1 4.0 TopVia2 2.2} {
    set_layer_rc -via $via -resistance [expr {$ohms / 1000.0}]
  }
}

# instance powers from a report of the sign-off, a tab-separated table with
# the instance first and the total in watts last
proc read_powers {file} {
  set powers {}
  set in [open $file]
  set header [split [gets $in] "\t"]
  if {[lindex $header 0] ne "instance" || [lindex $header end] ne "total_w"} {
    error "grid powers: $file is not a table of instance powers"
  }
  while {[gets $in line] >= 0} {
    set fields [split $line "\t"]
    if {[llength $fields] != [llength $header] || ![string is double -strict [lindex $fields end]]} {
      error "grid powers: $file: line not understood: $line"
    }
    dict set powers [lindex $fields 0] [lindex $fields end]
  }
  close $in
  return $powers
}

proc violation_boxes {report} {
  set boxes {}
  if {[file exists $report]} {
    set file [open $report]
    set number {(-?[0-9.]+)}
    set pattern "bbox = \\($number, $number\\) - \\($number, $number\\)"
    foreach {all x1 y1 x2 y2} [regexp -all -inline $pattern [read $file]] {
      lappend boxes [list $x1 $y1 $x2 $y2]
    }
    close $file
  }
  return $boxes
}

# The router can stop with a few spacing markers between neighbouring pins
# of the turned SRAMs, whose Metal2 pins are reached across the layer's
# direction. Every signal net with a pin or the marker itself within reach
# of a marker loses its wires, and the next route takes them on with
# another seed and with wires allowed off the tracks.
proc reroute_violations {report reach} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set windows {}
  foreach box [violation_boxes $report] {
    lassign $box x1 y1 x2 y2
    lappend windows [list [expr {round(($x1 - $reach) * $dbu)}] [expr {round(($y1 - $reach) * $dbu)}] \
      [expr {round(($x2 + $reach) * $dbu)}] [expr {round(($y2 + $reach) * $dbu)}]]
  }
  set nets {}
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    foreach window $windows {
      lassign $window left bottom right top
      if {[$box xMax] < $left || [$box xMin] > $right || [$box yMax] < $bottom || [$box yMin] > $top} {
        continue
      }
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
          continue
        }
        set pin [$iterm getBBox]
        if {[$pin xMax] >= $left && [$pin xMin] <= $right && [$pin yMax] >= $bottom && [$pin yMin] <= $top} {
          dict set nets [$net getName] $net
        }
      }
    }
  }
  set file [open $report]
  foreach {all name} [regexp -all -inline {net:(\S+)} [read $file]] {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
      dict set nets $name $net
    }
  }
  close $file
  global_route -start_incremental
  dict for {name net} $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  puts "router: [dict size $nets] nets around [llength $windows] markers routed again"
}
