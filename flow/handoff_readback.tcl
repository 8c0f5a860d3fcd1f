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

# every driver annotated
sta::redirect_string_begin
report_parasitic_annotation
set text [sta::redirect_string_end]
set counts [regexp -all -inline {Found (\d+) [a-z ]*unannotated drivers} $text]
if {![llength $counts]} {
  error "parasitics: the annotation report has no count of drivers"
}
set unannotated 0
foreach {all count} $counts {
  incr unannotated $count
}
if {$unannotated} {
  puts $text
  error "parasitics: $unannotated drivers without parasitics from ${design}_$name.spef"
}

if {[info exists partition]} {
  check_top_constrained
} else {
  check_constrained
}

puts [format "readback: %s %s %s setup %.3f ns hold %.3f ns, every driver annotated" $design $mode $name \
  [worst_slack -max] [worst_slack -min]]
