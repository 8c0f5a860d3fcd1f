source flow/handoff_common.tcl

# The top's abstract is placed in a scratch design of its own, with a margin
# of rows around it, as a chip would place it.
set views $::env(HANDOFF)
read_lef [kit_file lef sg13g2_tech.lef]
read_lef [kit_file lef sg13g2_stdcell.lef]
read_lef $views/$design/$design.lef
read_verilog $::env(WRAPPER)
link_design [file rootname [file tail $::env(WRAPPER)]]

set db [ord::get_db]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set master [$db findMaster $design]
set width [expr {[$master getWidth] / double($dbu)}]
set height [expr {[$master getHeight] / double($dbu)}]
set margin 75.6
initialize_floorplan -die_area [list 0 0 [expr {$width + 2 * $margin}] [expr {$height + 2 * $margin}]] \
  -core_area [list 0 0 [expr {$width + 2 * $margin}] [expr {$height + 2 * $margin}]] -site CoreSite
set inst [lindex [instances_of $design] 0]
$inst setLocation [expr {round($margin * $dbu)}] [expr {round($margin * $dbu)}]
$inst setPlacementStatus FIRM
connect_supplies

# pins and obstructions
set signals 0
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] ni {POWER GROUND}} {
    incr signals
  }
}
set blocked {}
foreach box [$master getObstructions] {
  lappend blocked [[$box getTechLayer] getName]
}
puts [format "abstract: %s %.2f x %.2f um, %d signal pins, obstructions on %s" $design $width $height $signals \
  [join [lsort -unique $blocked] {, }]]

# supply pins against sign-off's sources
# Every source point of a rail must stand on one of its landings, and
# every landing must hold some of the points.
set file [open $::env(POWER_CONFIG)]
set config [read $file]
close $file
lassign [$inst getLocation] left bottom
foreach net_name {VDD VSS} {
  if {![regexp "sources\\.$net_name = (\\\[.*?\\\]\\\])" $config -> list]} {
    error "no sources of $net_name in $::env(POWER_CONFIG)"
  }
  set points [regexp -all -inline {"TopMetal1", ([0-9.]+), ([0-9.]+)} $list]
  set landings {}
  foreach shape [[$inst findITerm $net_name] getGeometries] {
    lassign $shape layer rect
    if {[$layer getName] ne "TopMetal1"} {
      error "$net_name has a pin on [$layer getName]"
    }
    lappend landings [list [expr {([$rect xMin] - $left) / double($dbu)}] [expr {([$rect yMin] - $bottom) / double($dbu)}] \
      [expr {([$rect xMax] - $left) / double($dbu)}] [expr {([$rect yMax] - $bottom) / double($dbu)}]]
  }
  set held [lrepeat [llength $landings] 0]
  foreach {all x y} $points {
    set found 0
    for {set index 0} {$index < [llength $landings]} {incr index} {
      lassign [lindex $landings $index] x0 y0 x1 y1
      if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
        lset held $index [expr {[lindex $held $index] + 1}]
        set found 1
      }
    }
    if {!$found} {
      error "source point $net_name ($x $y) lies on no landing"
    }
  }
  if {0 in $held} {
    error "a landing of $net_name holds no source point"
  }
  set sizes [lsort -unique [lmap box $landings {format "%.2f x %.2f" [expr {[lindex $box 2] - [lindex $box 0]}] \
    [expr {[lindex $box 3] - [lindex $box 1]}]}]]
  puts "supply: $net_name has [llength $landings] landings of $sizes um holding [expr {[llength $points] / 3}] source points"
}
