source flow/handoff_common.tcl

# Only the hand-off views and the kit are read, with the partition as its
# abstract and its timing model.
set name $::env(HANDOFF_CORNER)
set mode $::env(HANDOFF_MODE)
set views $::env(HANDOFF)
read_kit [dict get $corner_names $name] $srams
if {[info exists partition]} {
  read_lef $views/$partition/$partition.lef
  read_liberty $views/$partition/${partition}_$name.lib
}
read_verilog $views/$design/$design.v
link_design $design
read_spef $views/$design/${design}_$name.spef
read_checked_sdc $views/$design/${design}_$mode.sdc

# every loaded driver annotated
# The extraction writes no net for a driver without loads (the unread
# cfg_data bits, the SRAMs' unused read ports), so those are not counted.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set text [sta::redirect_string_end]
if {![regexp {Found \d+ unannotated drivers} $text]} {
  error "parasitics: the annotation report has no count of drivers"
}
set missing {}
set unloaded 0
foreach line [split $text "\n"] {
  if {![regexp {^ (\S+)$} $line -> driver]} {
    continue
  }
  set object [get_pins -quiet $driver]
  if {![llength $object]} {
    set object [get_ports -quiet $driver]
  }
  if {![llength $object]} {
    error "parasitics: driver $driver of the annotation report not found"
  }
  set net [get_nets -quiet -of_objects $object]
  set loads 0
  if {[llength $net]} {
    set loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
    incr loads [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]
  }
  if {$loads} {
    lappend missing $driver
  } else {
    incr unloaded
  }
}
if {[regexp {Found (\d+) partially unannotated drivers} $text -> partial] && $partial} {
  error "parasitics: $partial drivers with partial parasitics from ${design}_$name.spef"
}
if {[llength $missing]} {
  error "parasitics: [llength $missing] loaded drivers without parasitics from ${design}_$name.spef,\
    first [lindex $missing 0]"
}
puts "readback: parasitics on every loaded driver, $unloaded drivers without loads"

if {[info exists partition]} {
  check_top_constrained
} else {
  check_constrained
}

puts [format "readback: %s %s %s setup %.3f ns hold %.3f ns, every loaded driver annotated" $design $mode $name \
  [worst_slack -max] [worst_slack -min]]
