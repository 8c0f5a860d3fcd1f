source flow/top_settings.tcl
source flow/common.tcl
source flow/top_common.tcl

set_thread_count $threads
read_top_views {slow fast}
read_db $::env(BUILD)/place.odb
read_checked_sdc $::env(SDC)
set_wire_values
set_dont_use $dont_use

# clock tree
# The partitions' models carry their own tree's delay, so the tree builder
# delays the spine's registers by as much and balances them to the
# partitions' registers. Liberty's fanout limit of 8 binds the tree too.
set detached [detach_sram_clocks]
estimate_parasitics -placement
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter \
  -max_skew $clock_max_skew

# registers ahead of the tree
# Output budgets count from the mean clock arrival of every register, the
# partitions' included, and the spine's registers arrive later than the
# partitions' on average, so the registers that launch the reports are
# clocked a level earlier. So is the resolver's candidate register, which
# launches the one-cycle compare and update into all 32 entries, because
# the tree would otherwise clock it later than the entries it feeds.
set early [get_fanin -to [get_ports $early_ports] -startpoints_only -only_cells]
set candidate [get_cells -quiet $early_registers]
if {![llength $candidate]} {
  error "no register matches $early_registers"
}
advance_registers [concat $early $candidate] $early_levels [lindex $clock_buffers 0]
attach_sram_clocks $detached

# partition clocks
# The tree builder balances the spine's registers to the latest register in
# each partition's model, not to the bulk of them, so the spine ends about
# 0.2 ns later than the partitions' registers and the flat skew grows by as
# much. Buffers ahead of each partition's clock pin delay the partitions.
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
foreach {copy row side orientation} $partitions {
  set iterm [[[ord::get_db_block] findInst $copy] findITerm clk]
  lassign [$iterm getAvgXY] found x y
  for {set index 0} {$index < $partition_clock_buffers} {incr index} {
    insert_buffer -buffer_cell [lindex $clock_buffers 0] -load_pins [get_pins $copy/clk] \
      -location [list [expr {$x / $dbu}] [expr {$y / $dbu}]] \
      -buffer_name ${copy}_clock_delay -net_name ${copy}_clock_delay_net
  }
}
puts "partition clocks: $partition_clock_buffers [lindex $clock_buffers 0] ahead of each partition"
connect_supplies
detailed_placement

# timing after the tree
read_stage_sdc func
estimate_parasitics -placement
report_corners top_cts_tree
report_clock_tree top_cts_tree

# hold
foreach cell $hold_cells {
  unset_dont_use $cell
}
repair_top_hold
detailed_placement

# setup
estimate_parasitics -placement
repair_timing -setup -setup_margin $cts_setup_margin
detailed_placement
check_placement -verbose
check_scan_enable $clock_cluster_size

estimate_parasitics -placement
report_corners top_cts
report_clock_tree top_cts
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(BUILD)/reports/top_cts_electrical.txt

write_db $::env(BUILD)/cts.odb
