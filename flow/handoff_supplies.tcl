source flow/handoff_common.tcl

# The netlist with supply pins is read against the cells' LEF alone, with
# the partition as its abstract, and every supply pin must be on its net.
set views $::env(HANDOFF)
read_kit_lefs $srams
if {[info exists partition]} {
  read_lef $views/$partition/$partition.lef
}
read_verilog $views/$design/${design}_pg.v
link_design $design

set block [ord::get_db_block]
set counts {VDD 0 VSS 0}
set open 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [$iterm getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    set want [expr {$type eq "POWER" ? "VDD" : "VSS"}]
    if {$net eq "NULL" || [$net getName] ne $want} {
      incr open
    } else {
      dict incr counts $want
    }
  }
}
if {$open} {
  error "supplies: $open supply pins of ${design}_pg.v are open or on the wrong net"
}
puts [format "supplies: %s, %d instances, %d VDD and %d VSS pins, none open" $design \
  [llength [$block getInsts]] [dict get $counts VDD] [dict get $counts VSS]]
