# Every corner named is loaded in one session, each with its own cells,
# SRAMs and partition view, for repair at slow and fast together.
proc read_top_views {names} {
  global srams partition corner_names
  read_kit_lefs $srams
  read_lef $::env(PART_VIEWS)/$partition.lef
  if {[llength $names] > 1} {
    define_corners {*}$names
  }
  set ::top_loaded $names
  foreach name $names {
    set corner [dict get $corner_names $name]
    set files [list [kit_file lib sg13g2_stdcell_$corner.lib]]
    foreach macro $srams {
      lappend files [sram_liberty $macro $corner]
    }
    lappend files $::env(PART_VIEWS)/${partition}_$name.lib
    foreach file $files {
      if {[llength $names] > 1} {
        read_liberty -corner $name $file
      } else {
        read_liberty $file
      }
    }
  }
}

# The tree builder puts the SRAMs on the partitions' level, 2.5 ns ahead of
# the registers, since their models carry no tree delay of their own. Their
# clock pins are therefore taken off the clock before the tree is built.
proc detach_sram_clocks {} {
  set detached {}
  foreach inst [instances_of RM_IHPSG13_*] {
    foreach iterm [$inst getITerms] {
      if {[string match *CLK [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
        dict lappend detached [$inst getName] [[$iterm getMTerm] getName]
        $iterm disconnect
      }
    }
  }
  return $detached
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc net_fanout {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

# Each SRAM then gets a buffer of its own, fed from the net above the leaf
# buffer that clocks its DOUT registers, so its clock pins arrive with
# those registers or a little ahead of them.
proc attach_sram_clocks {detached} {
  set block [ord::get_db_block]
  set index 0
  dict for {name pins} $detached {
    set inst [$block findInst $name]
    set leaves {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![string match *DOUT* [[$iterm getMTerm] getName]] || $net eq "NULL"} {
        continue
      }
      foreach sink [$net getITerms] {
        set clock_pin [[$sink getInst] findITerm CLK]
        if {[[$sink getMTerm] getName] eq "D" && $clock_pin ne "NULL" && [$clock_pin getNet] ne "NULL"} {
          dict incr leaves [[$clock_pin getNet] getName]
        }
      }
    }
    set choice ""
    foreach {leaf count} [lsort -stride 2 -index 1 -integer -decreasing $leaves] {
      set driver [net_driver [$block findNet $leaf]]
      if {$driver eq "NULL"} {
        continue
      }
      set leaf_buffer [$driver getInst]
      set parent [[$leaf_buffer findITerm A] getNet]
      if {$parent ne "NULL" && [net_fanout $parent] < $::clock_cluster_size} {
        set choice [list $leaf_buffer $parent]
        break
      }
    }
    if {$choice eq ""} {
      error "no clock net near $name has room for one more load"
    }
    lassign $choice leaf_buffer parent
    set buffer [odb::dbInst_create $block [$leaf_buffer getMaster] sram_clock_buffer_$index]
    lassign [$leaf_buffer getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block sram_clock_$index]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $parent
    [$buffer findITerm X] connect $net
    foreach pin $pins {
      [$inst findITerm $pin] connect $net
    }
    puts "srams: $name clocked from [$parent getName] by [$buffer getName]"
    incr index
  }
}

# The partition's abstract carries no antenna values, so the router cannot
# see the gates behind its inputs. A diode goes beside each of its input
# pins, in the nearest spine row, and beside each gate that it drives.
proc place_partition_diodes {master_name} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  set rows [$block getRows]
  set spine [[lindex $rows 0] getBBox]
  set low [$spine xMin]
  set high [expr {[$spine xMax] - [$master getWidth]}]
  set index 0
  foreach part [instances_of $::partition] {
    foreach iterm [$part getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
        continue
      }
      set places {}
      if {[$iterm isInputSignal]} {
        lassign [$iterm getAvgXY] found x y
        lappend places [list [expr {min(max($x, $low), $high)}] $y]
      } else {
        foreach sink [$net getITerms] {
          if {[$sink isInputSignal] && ![[[$sink getInst] getMaster] isBlock]} {
            lappend places [[$sink getInst] getLocation]
          }
        }
      }
      foreach place $places {
        lassign $place x y
        set diode [odb::dbInst_create $block $master partition_diode_$index]
        $diode setLocation $x $y
        $diode setPlacementStatus PLACED
        [$diode findITerm A] connect $net
        incr index
      }
    }
  }
  puts "antenna diodes: $index at the partitions' pins and the gates they drive"
}

proc report_clock_tree {name} {
  set file $::env(BUILD)/reports/${name}_clocks.txt
  set out [open $file w]
  close $out
  foreach corner $::top_loaded {
    set scene [expr {[llength $::top_loaded] > 1 ? [list -corner $corner] : {}}]
    exec echo "corner $corner" >> $file
    report_clock_latency -include_internal_latency {*}$scene -digits 3 >> $file
    report_clock_skew -include_internal_latency {*}$scene -digits 3 >> $file
  }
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

# The host bus brings inputs that the slave never reads (hburst, hprot,
# htrans[0]), and the timer lists such ports as unconstrained endpoints.
# They are let through when nothing inside the block reads them; any other
# unconstrained endpoint stops the stage.
proc check_top_constrained {} {
  sta::redirect_string_begin
  check_setup -verbose -unconstrained_endpoints -generated_clocks -loops
  set text [sta::redirect_string_end]
  set block [ord::get_db_block]
  set unread {}
  set other {}
  foreach line [split $text \n] {
    set name [string trim $line]
    if {$name eq "" || [string match "Warning:*" $name]} {
      continue
    }
    set bterm [$block findBTerm $name]
    if {$bterm ne "NULL" && [$bterm getIoType] eq "INPUT" && ([$bterm getNet] eq "NULL" \
      || ![llength [[$bterm getNet] getITerms]])} {
      lappend unread $name
    } else {
      lappend other $name
    }
  }
  if {[llength $other]} {
    puts $text
    error "timing setup: unconstrained endpoints, loops or unclocked generated clocks"
  }
  puts "constraints: every endpoint is constrained but [llength $unread] unread inputs ([join $unread {, }])"
}

# Each SRAM's clock against the registers that take its read data, at the
# corner loaded. The registers are found through the DOUT nets, since their
# names carry brackets that a name search would read as patterns.
proc report_sram_leads {name} {
  set file [open $::env(BUILD)/reports/${name}_srams.txt w]
  set leads {}
  foreach inst [instances_of RM_IHPSG13_*] {
    set sram [get_cells [$inst getName]]
    foreach port {A B} {
      set clock_pins [get_pins -quiet [$inst getName]/${port}_CLK]
      set captures {}
      foreach dout [get_pins -quiet [$inst getName]/${port}_DOUT*] {
        foreach sink [get_pins -of_objects [get_nets -of_objects $dout] -filter "direction == input"] {
          foreach pin [get_pins -of_objects [get_cells -of_objects $sink]] {
            if {[get_property $pin lib_pin_name] eq "CLK"} {
              lappend captures [get_property $pin arrival_max_rise]
            }
          }
        }
      }
      if {![llength $clock_pins] || ![llength $captures]} {
        continue
      }
      set arrival [get_property $clock_pins arrival_max_rise]
      set lead [expr {[tcl::mathop::+ {*}$captures] / [llength $captures] - $arrival}]
      lappend leads $lead
      puts $file [format "%s/%s_CLK at %.3f ns, %.3f ns ahead of its %d read registers" [$inst getName] $port \
        $arrival $lead [llength $captures]]
    }
  }
  set leads [lsort -real $leads]
  set line [format "%s: SRAM clocks %.3f to %.3f ns ahead of their read registers" $name [lindex $leads 0] \
    [lindex $leads end]]
  puts $file $line
  close $file
  puts $line
}

# Hold is repaired with scan enable and test mode free, and again in the
# shift mode, where rst_n is a clocked input that reaches the reset
# synchronizers with a removal check. The SRAMs' clock pins get a further
# margin, since their inputs ask for up to 0.9 ns of hold.
proc repair_top_hold {} {
  global hold_uncertainty sram_hold_margin hold_margin
  set pins [sram_clock_pins]
  foreach mode {scan_free shift} {
    # The functional constraints keep rst_n from hold checks, and a later
    # read would keep that too, so it is taken back for the shift mode.
    if {$mode eq "shift"} {
      unset_path_exceptions -hold -from [get_ports rst_n]
    }
    read_stage_sdc $mode
    set_clock_uncertainty -hold [expr {$hold_uncertainty + $sram_hold_margin}] $pins
    repair_timing -hold -hold_margin $hold_margin
    unset_clock_uncertainty -hold $pins
    pad_removal_misses $mode
  }

  # Only the shift mode gives rst_n an input delay, and a later read of the
  # constraints would keep it, so it is taken off first.
  unset_input_delay -clock clk [get_ports rst_n]
  read_stage_sdc func
}

# Hold repair leaves removal checks alone, and in the shift mode rst_n
# reaches the reset synchronizers straight from its port buffer. A delay
# cell goes in front of each asynchronous pin that misses the margin.
proc pad_removal_misses {mode} {
  global hold_margin removal_delay_cell
  set misses {}
  foreach end [find_timing_paths -path_delay min -path_group asynchronous -slack_max $hold_margin \
    -group_path_count 1000 -endpoint_path_count 1] {
    set pin [get_property $end endpoint]
    set net [get_nets -of_objects $pin]
    dict lappend misses [get_full_name $net] $pin
  }
  set count 0
  dict for {net pins} $misses {
    insert_buffer -buffer_cell $removal_delay_cell -load_pins $pins -buffer_name removal_delay \
      -net_name removal_delay
    incr count [llength $pins]
  }
  puts "removal: $count pins padded in $mode"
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
# no buffer or inverter.
proc check_tie_nets {fanout} {
  set count 0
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
      if {[string match sg13g2_buf* [[[$iterm getInst] getMaster] getName]] \
        || [string match sg13g2_inv* [[[$iterm getInst] getMaster] getName]]} {
        error "tie cell [$tie getName] drives the buffer [[$iterm getInst] getName]"
      }
    }
    if {$loads > $fanout} {
      error "tie cell [$tie getName] drives $loads loads, more than $fanout"
    }
    incr count
  }
  puts "ties: $count tie cells, none with more than $fanout loads or a buffer"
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
  set master [[ord::get_db] findMaster $buffer]
  set index 0
  dict for {name pins} $sources {
    set source [$block findNet $name]
    set buffers {}
    foreach group [location_groups $pins $clock_cluster_size $span] {
      set leaf [odb::dbInst_create $block $master port_clock_leaf_$index]
      set leaf_net [odb::dbNet_create $block port_clock_leaf_$index]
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
    if {[net_fanout $source] + $branches > $clock_cluster_size} {
      error "clock net $name has no room for $branches more buffers"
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
      set branch_net [odb::dbNet_create $block port_clock_branch_$index]
      $branch_net setSigType CLOCK
      [$branch findITerm A] connect $source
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
