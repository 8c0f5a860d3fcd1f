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
    pad_port_hold_misses $mode
  }

  # Only the shift mode gives rst_n an input delay, and a later read of the
  # constraints would keep it, so it is taken off first.
  unset_input_delay -clock clk [get_ports rst_n]
  read_stage_sdc func
}

# Hold repair leaves removal checks alone, and in the shift mode rst_n
# reaches the reset synchronizers straight from its port buffer. A delay
# cell goes in front of each asynchronous pin that misses the removal margin.
# Where the settings give a hold margin for paths from the input ports, a
# delay cell goes ahead of each register input under it whose setup has
# room, because flat timing puts the ports' clock reference earlier than the
# top alone does.
proc pad_port_hold_misses {mode} {
  global removal_delay_cell
  if {![info exists ::port_hold_margin]} {
    return
  }
  set misses {}
  foreach end [find_timing_paths -path_delay min -from [all_inputs] -slack_max $::port_hold_margin \
    -group_path_count 1000 -endpoint_path_count 1] {
    set pin [get_property $end endpoint]
    if {[get_property $pin direction] ne "input" || [get_property $pin slack_max] < $::port_hold_setup_room} {
      continue
    }
    dict lappend misses [get_full_name [get_nets -of_objects $pin]] $pin
  }
  set count 0
  dict for {net pins} $misses {
    insert_buffer -buffer_cell $removal_delay_cell -load_pins $pins -buffer_name port_hold_delay \
      -net_name port_hold_delay
    incr count [llength $pins]
  }
  puts "port hold: $count pins padded in $mode"
}

proc pad_removal_misses {mode} {
  global removal_margin removal_delay_cell
  set misses {}
  foreach end [find_timing_paths -path_delay min -path_group asynchronous -slack_max $removal_margin \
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
