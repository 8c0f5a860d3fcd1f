# spare cell clusters
# master, count and the inputs that are tied low
set spare_cells {
  sg13g2_inv_2 2 {A}
  sg13g2_nand2_1 2 {A B}
  sg13g2_nor2_1 2 {A B}
  sg13g2_a21oi_1 1 {A1 A2 B1}
  sg13g2_o21ai_1 1 {A1 A2 B1}
  sg13g2_mux2_1 1 {A0 A1 S}
  sg13g2_xor2_1 1 {A B}
  sg13g2_buf_4 1 {A}
  sg13g2_sdfrbp_1 2 {D SCD SCE}
  sg13g2_antennanp 2 {}
  sg13g2_tielo 4 {}
  sg13g2_tiehi 1 {}
}
set spare_tie_fanout 8

# cells by row of the cluster, each row filled west to east
set spare_rows {
  {sdfrbp_1_0}
  {sdfrbp_1_1}
  {inv_2_0 inv_2_1 nand2_1_0 nand2_1_1 nor2_1_0 nor2_1_1 a21oi_1 o21ai_1}
  {mux2_1 xor2_1 buf_4 antennanp_0 antennanp_1 tielo_0 tielo_1 tielo_2 tielo_3 tiehi}
}

proc spare_name {cluster cell} {
  format spare_c%02d_%s $cluster $cell
}

# cell names within a cluster: a suffix only where the cluster holds more
# than one of a kind
proc spare_cell_names {} {
  set names {}
  foreach {master count pins} $::spare_cells {
    set kind [string range $master 7 end]
    for {set index 0} {$index < $count} {incr index} {
      lappend names [expr {$count > 1 ? "${kind}_$index" : $kind}] $master $pins
    }
  }
  return $names
}

# a cluster needs its rows whole from x to x + width
proc spare_row_covered {x y rows width} {
  foreach row $rows {
    lassign $row x0 y0 x1 y1
    if {$y >= $y0 && $y < $y1 && $x >= $x0 && $x + $width <= $x1} {
      return 1
    }
  }
  return 0
}

# The nearest place to a point, within the radius, where a whole cluster
# stands on free rows clear of every macro by the clearance, or nothing.
proc spare_place_near {layout gx gy radius} {
  dict with layout {}
  set best ""
  foreach row $rows {
    lassign $row x0 y0 x1 y1
    if {abs($y0 - $gy) > $radius} {
      continue
    }
    foreach fraction {0 -0.25 0.25 -0.5 0.5 -0.75 0.75 -1 1} {
      set x [expr {min(max(round($gx + $fraction * $radius) - $width / 2, $x0), $x1 - $width)}]
      set x [expr {$x0 + (($x - $x0) / $site_width) * $site_width}]
      set distance [expr {abs($x + $width / 2 - $gx) + abs($y0 + $height * $row_height / 2 - $gy)}]
      if {$distance > 2 * $radius || ($best ne "" && $distance >= [lindex $best 0])} {
        continue
      }
      set whole 1
      for {set line 0} {$line < $height} {incr line} {
        if {![spare_row_covered $x [expr {$y0 + $line * $row_height}] $rows $width]} {
          set whole 0
          break
        }
      }
      set top [expr {$y0 + $height * $row_height}]
      foreach obstacle $obstacles {
        lassign $obstacle ox0 oy0 ox1 oy1
        if {!$whole || ($x < $ox1 && $ox0 < $x + $width && $y0 < $oy1 && $oy0 < $top)} {
          set whole 0
          break
        }
      }
      if {$whole} {
        set best [list $distance $x $y0]
      }
    }
  }
  return [lrange $best 1 2]
}

# Grid points at most the pitch apart over the rows, half a step in from
# their edges, each moved to the nearest place for a cluster within half a
# step. Row points left farther than the reach from every cluster, as beside
# an SRAM whose grid point found no place, then get a cluster of their own.
proc spare_sites {pitch reach clearance height width} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set step [expr {round($pitch * $dbu)}]
  set keep [expr {round($clearance * $dbu)}]

  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$row getOrient]]
  }
  set macros {}
  set obstacles {}
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[[$inst getMaster] isBlock]} {
      lappend macros [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      lappend obstacles [list [expr {[$box xMin] - $keep}] [expr {[$box yMin] - $keep}] \
        [expr {[$box xMax] + $keep}] [expr {[$box yMax] + $keep}]]
    } elseif {[$inst getPlacementStatus] in {FIRM LOCKED COVER}} {
      lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set layout [dict create rows $rows obstacles $obstacles height $height \
    width [expr {round($width * $dbu)}] row_height [expr {[lindex $rows 0 3] - [lindex $rows 0 1]}] \
    site_width [[[lindex [$block getRows] 0] getSite] getWidth]]

  # grid
  set left [tcl::mathfunc::min {*}[lmap row $rows {lindex $row 0}]]
  set right [tcl::mathfunc::max {*}[lmap row $rows {lindex $row 2}]]
  set bottom [tcl::mathfunc::min {*}[lmap row $rows {lindex $row 1}]]
  set top_edge [tcl::mathfunc::max {*}[lmap row $rows {lindex $row 3}]]
  set columns [expr {int(ceil(($right - $left) / double($step)))}]
  set lines [expr {int(ceil(($top_edge - $bottom) / double($step)))}]
  set x_step [expr {($right - $left) / double($columns)}]
  set y_step [expr {($top_edge - $bottom) / double($lines)}]
  set sites {}
  for {set band 0} {$band < $lines} {incr band} {
    for {set column 0} {$column < $columns} {incr column} {
      set site [spare_place_near $layout [expr {round($left + ($column + 0.5) * $x_step)}] \
        [expr {round($bottom + ($band + 0.5) * $y_step)}] [expr {$step / 2}]]
      if {$site ne ""} {
        lappend sites $site
      }
    }
  }

  # gaps
  set sample [expr {round(15 * $dbu)}]
  set points {}
  foreach row $rows {
    lassign $row x0 y0 x1 y1
    if {($y0 - $bottom) % $sample >= [dict get $layout row_height]} {
      continue
    }
    set xs {}
    for {set x $x0} {$x < $x1} {incr x $sample} {
      lappend xs $x
    }
    foreach x [lappend xs $x1] {
      set free 1
      foreach macro $macros {
        lassign $macro mx0 my0 mx1 my1
        if {$x >= $mx0 && $x <= $mx1 && $y0 >= $my0 && $y0 <= $my1} {
          set free 0
          break
        }
      }
      if {$free} {
        lappend points [list $x $y0]
      }
    }
  }
  # a margin for the sampling and the cells' own size
  set limit [expr {round(($reach - 5.0) * $dbu)}]
  set half_width [expr {[dict get $layout width] / 2}]
  set half_height [expr {$height * [dict get $layout row_height] / 2}]
  set added 0
  while {$added < 20} {
    set worst -1
    foreach point $points {
      lassign $point px py
      set nearest inf
      foreach site $sites {
        lassign $site sx sy
        set nearest [expr {min($nearest, abs($sx + $half_width - $px) + abs($sy + $half_height - $py))}]
      }
      if {$nearest > $worst} {
        set worst $nearest
        set far $point
      }
    }
    if {$worst <= $limit} {
      break
    }
    set site [spare_place_near $layout {*}$far $step]
    if {$site eq ""} {
      break
    }
    lappend sites $site
    incr added
  }
  puts [format "spares: %d sites on a %d by %d grid, %d more for gaps, farthest row point %.1f um away" \
    [expr {[llength $sites] - $added}] $columns $lines $added [expr {$worst / double($dbu)}]]
  return $sites
}

# Clusters stand at their sites, fixed through global placement, with every
# gate input tied low, the flops' reset tied high and their clock pins on
# the given clock's net. Gates are kept from repair; flops stay free for the
# tree builder. Domains name a clock and the registers whose nearest
# clusters take it, two clusters each.
proc place_spare_clusters {pitch reach clearance clock domains} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set site [[lindex [$block getRows] 0] getSite]
  set site_width [$site getWidth]
  set row_height [$site getHeight]
  set gap [expr {2 * $site_width}]

  set masters {}
  set tied {}
  foreach {name master pins} [spare_cell_names] {
    dict set masters $name $master
    dict set tied $name $pins
  }
  set width 0
  foreach line $::spare_rows {
    set span 0
    foreach cell $line {
      set span [expr {$span + [[$db findMaster [dict get $masters $cell]] getWidth] + $gap}]
    }
    set width [expr {max($width, $span)}]
  }
  set sites [spare_sites $pitch $reach $clearance [llength $::spare_rows] [expr {$width / double($dbu)}]]

  # clocks of the clusters nearest each domain's registers
  set cluster_clocks {}
  foreach {domain_clock pattern} $domains {
    set registers {}
    foreach inst [$block getInsts] {
      if {[string match $pattern [$inst getName]] && [$inst findITerm CLK] ne "NULL"} {
        lappend registers [$inst getLocation]
      }
    }
    if {![llength $registers]} {
      error "spares: no register matches $pattern"
    }
    lassign [group_centre $registers] cx cy
    set ranked {}
    set index 0
    foreach site_xy $sites {
      lassign $site_xy x y
      if {![dict exists $cluster_clocks $index]} {
        lappend ranked [list [expr {abs($x - $cx) + abs($y - $cy)}] $index]
      }
      incr index
    }
    foreach entry [lrange [lsort -integer -index 0 $ranked] 0 1] {
      dict set cluster_clocks [lindex $entry 1] $domain_clock
    }
  }

  set cluster 0
  set flops 0
  foreach site_xy $sites {
    lassign $site_xy x0 y0
    set cluster_clock [expr {[dict exists $cluster_clocks $cluster] ? [dict get $cluster_clocks $cluster] : $clock}]
    set clock_net [[$block findBTerm $cluster_clock] getNet]
    if {$clock_net eq "NULL"} {
      error "spares: clock port $cluster_clock has no net"
    }

    # cells
    set insts {}
    set line 0
    foreach cells $::spare_rows {
      set y [expr {$y0 + $line * $row_height}]
      set x $x0
      foreach cell $cells {
        set master [$db findMaster [dict get $masters $cell]]
        set inst [odb::dbInst_create $block $master [spare_name $cluster $cell]]
        set orient R0
        foreach row [$block getRows] {
          set box [$row getBBox]
          if {[$box yMin] == $y && [$box xMin] <= $x && $x < [$box xMax]} {
            set orient [$row getOrient]
            break
          }
        }
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        dict set insts $cell $inst
        set x [expr {$x + [$master getWidth] + $gap}]
      }
      incr line
    }

    # ties, each low cell taking up to the fanout limit in turn
    set low_nets {}
    foreach index {0 1 2 3} {
      set net [odb::dbNet_create $block [spare_name $cluster tielo_net_$index]]
      [[dict get $insts tielo_$index] findITerm L_LO] connect $net
      lappend low_nets $net
    }
    set high_net [odb::dbNet_create $block [spare_name $cluster tiehi_net]]
    [[dict get $insts tiehi] findITerm L_HI] connect $high_net
    set count 0
    foreach {cell pins} $tied {
      foreach pin $pins {
        [[dict get $insts $cell] findITerm $pin] connect [lindex $low_nets [expr {$count / $::spare_tie_fanout}]]
        incr count
      }
    }
    if {$count > [llength $low_nets] * $::spare_tie_fanout} {
      error "spares: $count tied inputs for [llength $low_nets] tie cells"
    }
    foreach cell {sdfrbp_1_0 sdfrbp_1_1} {
      [[dict get $insts $cell] findITerm RESET_B] connect $high_net
      [[dict get $insts $cell] findITerm CLK] connect $clock_net
      incr flops
    }

    # gates and ties kept from repair
    dict for {cell inst} $insts {
      if {![string match sdfrbp* $cell]} {
        $inst setDoNotTouch 1
      }
    }
    foreach net [concat $low_nets [list $high_net]] {
      $net setDoNotTouch 1
    }
    incr cluster
  }
  set by_clock {}
  dict for {index name} $cluster_clocks {
    dict lappend by_clock $name [format c%02d $index]
  }
  puts "spares: $cluster clusters of [dict size $masters] cells at a pitch of $pitch um, $flops flops,\
    other clocks $by_clock"
}
