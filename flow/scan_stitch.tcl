source $::env(SETTINGS)
source flow/common.tcl

set_thread_count $threads
read_kit slow_1p08V_125C $srams
if {[info exists partition]} {
  read_liberty $::env(PART_VIEWS)/${partition}_slow.lib
}
read_db $::env(BUILD)/pdn.odb
read_sdc $::env(SDC)
set_wire_values

place_output_registers $sram_halo

# first placement
# Wire length alone, since the chains are not there yet to be timed. The
# placement only tells where each register stands.
global_placement -skip_io -density $place_density

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set band [expr {round($scan_band * $dbu)}]

proc net_of {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "scan_[$inst getId]_$pin"]
    $iterm connect $net
  }
  return $net
}

proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "scan_port_$name"]
    $bterm connect $net
  }
  return $net
}

# registers by clock
# The order runs in bands across the die, alternating in direction, and
# starts in the south-east corner where the scan pins are.
set registers {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] eq "NULL"} {
    continue
  }
  set root [clock_root [$inst findITerm CLK]]
  lassign [$inst getLocation] x y
  set row [expr {$y / $band}]
  set key [expr {$row % 2 ? $x : -$x}]
  dict lappend registers $root [list $row $key $inst]
}

# A synchronizer's first stage joins the chain right ahead of the register
# that it feeds, so that its output reaches nothing but the second stage.
set first_stages {}
dict for {root entries} $registers {
  set ordered {}
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $entries]] {
    set inst [lindex $entry 2]
    if {[string match $sync_first_stage [$inst getName]]} {
      dict set first_stages [[$inst findITerm Q] getNet] $inst
    } else {
      lappend ordered $inst
    }
  }
  dict set registers $root $ordered
}

set chains_of {}
foreach {port root} $scan_ports {
  dict lappend chains_of $root $port
}
set stitched 0
dict for {root ports} $chains_of {
  if {![dict exists $registers $root]} {
    error "no scanned register on clock $root"
  }
  set ordered [dict get $registers $root]
  set count [llength $ports]
  set total [llength $ordered]
  for {set chain 0} {$chain < $count} {incr chain} {
    set port [lindex $ports $chain]
    set first [expr {$chain * $total / $count}]
    set last [expr {($chain + 1) * $total / $count - 1}]
    set members {}
    foreach inst [lrange $ordered $first $last] {
      set d_net [[$inst findITerm D] getNet]
      if {$d_net ne "NULL" && [dict exists $first_stages $d_net]} {
        lappend members [dict get $first_stages $d_net]
        dict unset first_stages $d_net
      }
      lappend members $inst
    }

    set previous [port_net "scan_in\[$port\]"]
    foreach inst $members {
      [$inst findITerm SCD] connect $previous
      set previous [net_of $inst Q]
    }
    set out [$block findBTerm "scan_out\[$port\]"]
    set tied [$out getNet]
    $out disconnect
    $out connect $previous
    if {$tied ne "NULL" && [llength [$tied getITerms]] <= 1 && ![llength [$tied getBTerms]]} {
      foreach iterm [$tied getITerms] {
        odb::dbInst_destroy [$iterm getInst]
      }
      odb::dbNet_destroy $tied
    } elseif {$tied ne "NULL" && [$tied getName] eq [$out getName]} {
      # Synthesis may share the tie of a low output with constant
      # registers. That net keeps its loads but not the port's name, which
      # a flat reading of the layout would take for the port.
      $tied rename "scan_tie_$port"
    }
    puts "scan chain $port on $root: [llength $members] registers"
    incr stitched [llength $members]
  }
}
if {[dict size $first_stages]} {
  error "synchronizer stages left out of the chains: [dict size $first_stages]"
}
puts "scan: $stitched registers in [llength [dict keys $chains_of]] clock groups"

write_db $::env(BUILD)/scan_stitch.odb
