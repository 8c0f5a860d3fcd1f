source flow/common.tcl

set srams {
  RM_IHPSG13_2P_256x32_c2_bm_bist
  RM_IHPSG13_1P_256x64_c2_bm_bist
  RM_IHPSG13_1P_64x64_c2_bm_bist
  RM_IHPSG13_1P_256x48_c2_bm_bist
}
# the single-port derivative names its own symbol buffer
if {[info exists ::env(SRAMS)]} {
  set srams $::env(SRAMS)
}
set_thread_count 4

# estimated parasitics of one placed level
# A level without extracted parasitics gets them from its placement, in a
# session of its own, so that the flat session reads every level the same
# way. This step runs in OpenROAD itself from the DEF, because the router
# writes estimated parasitics with wrong units.
if {[info exists ::env(ESTIMATE_DEF)]} {
  read_kit slow_1p08V_125C $srams
  foreach lef [split [string trim $::env(EXTRA_LEFS)]] {
    read_lef $lef
  }
  read_def $::env(ESTIMATE_DEF)
  set_wire_values
  estimate_parasitics -placement -spef_file $::env(ESTIMATE_SPEF)
  puts "estimated parasitics of $::env(ESTIMATE_DEF) written to $::env(ESTIMATE_SPEF)"
  exit
}

# flat design
set corner $::env(CORNER)
set mode $::env(SDC_MODE)
read_kit $corner $srams
read_verilog $::env(PART_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design -hier prach_top
read_sdc $::env(SDC)

# partition copies, as the top netlist instantiates them
set file [open $::env(TOP_NETLIST)]
set copies {}
foreach {line copy} [regexp -all -inline -line {^\s*prach_part\s+(\S+)\s*\(} [read $file]] {
  lappend copies $copy
}
close $file
if {[llength $copies] != 4} {
  error "flat timing: [llength $copies] partition copies found, 4 expected"
}
read_spef $::env(TOP_SPEF)
foreach copy $copies {
  read_spef -path $copy $::env(PART_SPEF)
}

# clocks
# Before the clock tree a clock net drives thousands of pins, and its
# propagated delay would mean nothing, so the clocks stay ideal until every
# clock net has a tree.
set widest 0
set counted {}
foreach pin [all_registers -clock_pins] {
  set net [get_nets -of_objects $pin]
  set name [get_full_name $net]
  if {[dict exists $counted $name]} {
    continue
  }
  set fanout [llength [get_pins -of_objects $net -filter "direction == input"]]
  dict set counted $name $fanout
  if {$fanout > $widest} {
    set widest $fanout
  }
}
set clock_tree [expr {$widest <= 64}]
if {$clock_tree} {
  # read again once the tree stands, so that the port budgets count from
  # the registers' mean clock arrival as at sign-off
  set ::clock_tree_built 1
  read_sdc $::env(SDC)
  set_propagated_clock [all_clocks]
  puts "clocks: propagated, at most $widest pins on a clock net"
} else {
  puts "clocks: ideal, a clock net drives $widest pins and has no tree yet"
}

if {[info exists ::env(CLOCK_REPORT)]} {
  source flow/clock_report.tcl
  exit
}

# reports
set reports $::env(REPORTS)
file mkdir $reports
set name ${mode}_$corner
report_checks -path_delay max -group_path_count 20 -sort_by_slack -digits 3 > $reports/${name}_setup.txt
report_checks -path_delay min -group_path_count 20 -sort_by_slack -digits 3 > $reports/${name}_hold.txt
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]

# paths across the partition boundary
# Every partition port is registered on both sides, so the worst paths into
# and out of each copy are reported on their own.
set boundary {}
foreach copy $copies {
  set inputs [get_pins -filter "direction == input" $copy/*]
  set outputs [get_pins -filter "direction == output" $copy/*]
  foreach {side pins} [list into $inputs out_of $outputs] {
    foreach {delay kind} {max setup min hold} {
      set paths [find_timing_paths -through $pins -path_delay $delay -group_path_count 1]
      if {[llength $paths]} {
        set slack [get_property [lindex $paths 0] slack]
        lappend boundary [list $copy $side $kind $slack]
      }
    }
  }
  report_checks -through $outputs -path_delay min_max -digits 3 > $reports/${name}_${copy}_out.txt
  report_checks -through $inputs -path_delay min_max -digits 3 > $reports/${name}_${copy}_in.txt
}
set worst {setup 1e30 hold 1e30}
foreach entry $boundary {
  lassign $entry copy side kind slack
  if {$slack < [dict get $worst $kind]} {
    dict set worst $kind $slack
  }
}

puts [format "flat %-5s %-16s setup WNS %7.3f ns  hold WNS %7.3f ns  boundary setup %7.3f ns  hold %7.3f ns" \
  $mode $corner $setup $hold [dict get $worst setup] [dict get $worst hold]]
set file [open $reports/${name}.slack w]
puts $file "$mode $corner $setup $hold [dict get $worst setup] [dict get $worst hold]"
close $file

# verdict
# A negative slack passes only while the pending list names flat_timing.
set listed 0
set file [open $::env(PENDING)]
foreach line [split [read $file] "\n"] {
  if {[lindex [split [string trim $line]] 0] eq "flat_timing"} {
    set listed 1
  }
}
close $file
if {$setup >= 0 && $hold >= 0} {
  puts "FLAT TIMING PASS: $mode at $corner"
} elseif {$listed} {
  puts "FLAT TIMING PASS: $mode at $corner, negative slack listed in $::env(PENDING)"
} else {
  puts "FLAT TIMING FAIL: $mode at $corner, negative slack not listed in $::env(PENDING)"
  exit 1
}
