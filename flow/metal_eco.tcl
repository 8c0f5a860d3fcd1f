source $::env(SETTINGS)
source flow/common.tcl
if {[info exists partition]} {
  source flow/top_common.tcl
}

# change list
# Each line names a net to create, or a pin of an existing instance to
# connect or disconnect. Anything else would change the base layers and is
# refused before the database is read.
proc read_changes {path} {
  set file [open $path]
  set lines [split [read $file] "\n"]
  close $file
  set changes {}
  set number 0
  foreach line $lines {
    incr number
    set line [string trim [regsub {#.*} $line ""]]
    if {$line eq ""} {
      continue
    }
    set words [regexp -all -inline {\S+} $line]
    switch -- [lindex $words 0] {
      net {
        set size 2
      }
      connect {
        set size 4
      }
      disconnect {
        set size 3
      }
      default {
        error "metal-only ECO: $path line $number refused: '[lindex $words 0]' is not net, connect or disconnect"
      }
    }
    if {[llength $words] != $size} {
      error "metal-only ECO: $path line $number refused: [lindex $words 0] takes [expr {$size - 1}] names"
    }
    lappend changes $words
  }
  if {![llength $changes]} {
    error "metal-only ECO: $path holds no change"
  }
  return $changes
}

set changes [read_changes $::env(CHANGES)]
set out $::env(ECO_BUILD)
file mkdir $out $out/reports

set_thread_count $threads
if {[info exists partition]} {
  read_top_views {slow}
} else {
  read_kit slow_1p08V_125C $srams
}
read_db $::env(BUILD)/final.odb
read_stage_sdc func
set_wire_values
set block [ord::get_db_block]

# Every instance keeps its master, place, orientation and status, fill
# included.
proc instance_snapshot {} {
  set snapshot {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set snapshot [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] \
      [$inst getOrient] [$inst getPlacementStatus]]
  }
  return $snapshot
}

proc compare_snapshots {before after} {
  set changed {}
  dict for {name state} $before {
    if {![dict exists $after $name]} {
      lappend changed "$name removed"
    } elseif {[dict get $after $name] ne $state} {
      lappend changed "$name [lindex $state 0] at [lrange $state 1 2] is now [lindex [dict get $after $name] 0]\
        at [lrange [dict get $after $name] 1 2]"
    }
  }
  dict for {name state} $after {
    if {![dict exists $before $name]} {
      lappend changed "$name added"
    }
  }
  if {[llength $changed]} {
    error "metal-only ECO refused: [llength $changed] instances added, removed, moved or resized:\
      [join [lrange $changed 0 4] {; }]"
  }
}

set before [instance_snapshot]

# edits
proc find_iterm {inst_name pin} {
  set inst [[ord::get_db_block] findInst $inst_name]
  if {$inst eq "NULL"} {
    error "metal-only ECO: no instance $inst_name"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "metal-only ECO: $inst_name ([[$inst getMaster] getName]) has no pin $pin"
  }
  return $iterm
}

# Spare gates and their tie nets are dont_touch, which also bars a pin from
# being moved, so the flag is lifted for each edit and set again after it.
proc edit_iterm {iterm net} {
  set inst [$iterm getInst]
  set kept [$inst isDoNotTouch]
  set old [$iterm getNet]
  set nets [lsort -unique [lmap item [list $old $net] {expr {$item eq "NULL" ? [continue] : $item}}]]
  set flags [lmap item $nets {$item isDoNotTouch}]
  $inst setDoNotTouch 0
  foreach item $nets {
    $item setDoNotTouch 0
  }
  $iterm disconnect
  if {$net ne "NULL"} {
    $iterm connect $net
  }
  foreach item $nets flag $flags {
    $item setDoNotTouch $flag
  }
  $inst setDoNotTouch $kept
}

set touched {}
foreach change $changes {
  lassign $change verb first second third
  switch -- $verb {
    net {
      if {[$block findNet $first] ne "NULL"} {
        error "metal-only ECO: net $first exists already"
      }
      odb::dbNet_create $block $first
    }
    disconnect {
      set iterm [find_iterm $first $second]
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        error "metal-only ECO: $first/$second is on no net"
      }
      edit_iterm $iterm NULL
      dict set touched [$net getName] 1
    }
    connect {
      set iterm [find_iterm $first $second]
      set net [$block findNet $third]
      if {$net eq "NULL"} {
        error "metal-only ECO: no net $third"
      }
      if {[$iterm getNet] ne "NULL"} {
        error "metal-only ECO: $first/$second is on [[$iterm getNet] getName]; disconnect it first"
      }
      edit_iterm $iterm $net
      dict set touched $third 1
    }
  }
  puts "change: $change"
}

# spare diodes
# A diode of a cluster is free while its pin is on no net, and the nearest
# free one is taken.
proc free_diode {x y} {
  set best NULL
  set distance 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match spare_c*_antennanp_* [$inst getName]] || [[$inst findITerm A] getNet] ne "NULL"} {
      continue
    }
    lassign [$inst getLocation] dx dy
    set here [expr {abs($dx - $x) + abs($dy - $y)}]
    if {$best eq "NULL" || $here < $distance} {
      set best $inst
      set distance $here
    }
  }
  if {$best eq "NULL"} {
    error "metal-only ECO: no spare diode is free"
  }
  return $best
}

proc connect_diode {net x y why} {
  set diode [free_diode $x $y]
  edit_iterm [$diode findITerm A] $net
  puts "diode: [$diode getName] on [$net getName] ($why)"
  return $diode
}

# At the top, the base puts a diode beside every gate that a partition pin
# reaches, since the partition's abstract has no antenna values, so a spare
# gate put on such a net gets one too.
set diodes 0
if {[info exists partition]} {
  foreach name [dict keys $touched] {
    set net [$block findNet $name]
    set from_partition 0
    foreach iterm [$net getITerms] {
      if {[[[$iterm getInst] getMaster] isBlock] && [$iterm isOutputSignal]} {
        set from_partition 1
      }
    }
    if {!$from_partition} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [string match spare_c* [[$iterm getInst] getName]] \
        && ![string match spare_c*_antennanp_* [[$iterm getInst] getName]]} {
        lassign [[$iterm getInst] getLocation] x y
        connect_diode $net $x $y "a partition pin reaches [[$iterm getInst] getName]"
        incr diodes
      }
    }
  }
}

# reroute
# Only the touched nets lose their wires, and the router takes them again
# from the global routes of the rest.
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
proc reroute {names} {
  global route_iterations
  global_route -start_incremental
  foreach name $names {
    set net [[ord::get_db_block] findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $::env(ECO_BUILD)/reports/metal_eco_drc.rpt -bottom_routing_layer Metal2 \
    -top_routing_layer Metal5 -droute_end_iter $route_iterations -verbose 1
}
reroute [dict keys $touched]

# antennas
# A rerouted net over the ratio takes the nearest free spare diode and is
# routed again, up to three times.
proc antenna_nets {report} {
  set file [open $report]
  set text [read $file]
  close $file
  set nets {}
  foreach {match name} [regexp -all -inline -line {^\s*Net:?\s+(\S+)} $text] {
    lappend nets $name
  }
  return [lsort -unique $nets]
}

set antenna_report $out/reports/metal_eco_antennas.rpt
for {set round 1} {$round <= 3} {incr round} {
  set antennas [check_antennas -report_file $antenna_report]
  puts "antennas: $antennas nets over the ratio after routing round $round"
  if {!$antennas} {
    break
  }
  set nets [antenna_nets $antenna_report]
  if {[llength $nets] != $antennas} {
    error "metal-only ECO: $antennas antenna violations, but $antenna_report names [llength $nets] nets"
  }
  foreach name $nets {
    set net [$block findNet $name]
    set driver [lindex [$net getITerms] 0]
    lassign [[$driver getInst] getLocation] x y
    connect_diode $net $x $y "antenna rule"
    incr diodes
  }
  reroute $nets
}

# fill as the base had it
filler_placement $fill_cells
connect_supplies
compare_snapshots $before [instance_snapshot]
puts "metal-only ECO: [llength $changes] changes, [dict size $touched] nets rerouted, $diodes spare diodes\
  connected, no instance added, removed, moved or resized"

# checks
check_placement -verbose
check_supplies
check_routed
check_router_drc $out/reports/metal_eco_drc.rpt
check_antenna_count $antennas
if {[info exists partition]} {
  check_top_constrained
} else {
  check_constrained
}

write_db $out/final.odb
write_def $out/final.def
write_verilog $out/final.v
if {[info exists partition]} {
  write_corner_spefs $out/final [list $::env(PART_VIEWS)/$partition.lef]
} else {
  write_corner_spefs $out/final
}
