# gatesyn tools/synth.tcl -top NAME -out DIR -sdc FILE [-blackbox MODULE] FILES..

set blackboxes {}
set files {}
while {[llength $argv]} {
  set argv [lassign $argv word]
  switch -- $word {
    -top { set argv [lassign $argv top] }
    -out { set argv [lassign $argv out] }
    -sdc { set argv [lassign $argv sdc] }
    -blackbox { set argv [lassign $argv module]; lappend blackboxes $module }
    default { lappend files $word }
  }
}

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set corner slow_1p08V_125C
set macros {
  RM_IHPSG13_2P_256x32_c2_bm_bist
  RM_IHPSG13_1P_256x64_c2_bm_bist
  RM_IHPSG13_1P_64x64_c2_bm_bist
  RM_IHPSG13_1P_256x48_c2_bm_bist
}
# the single-port derivative names its own symbol buffer
if {[info exists ::env(SRAMS)]} {
  set macros $::env(SRAMS)
}

set_thread_count 4

# libraries, cells first since they set the units
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$corner.lib
foreach macro $macros {
  read_liberty $kit/sg13g2_sram/lib/${macro}_$corner.lib
}

# wires from the technology rather than the library's wire load model
read_lef -tech $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach macro $macros {
  read_lef $kit/sg13g2_sram/lef/$macro.lef
}

# cells left to later steps: scan flops for the scan swap, delay cells for
# hold repair; no latches or three-state drivers in this design
set_dont_use {
  sg13g2_sdf*
  sg13g2_dl*
  sg13g2_ebufn*
  sg13g2_einvn*
  sg13g2_lgcp_1
  sg13g2_sighold
  sg13g2_antennanp
  sg13g2_dfrbp_2
}

# Registers keep their names, polarity and duplicates so that the sign-off
# comparison with the RTL can pair them. This costs a few percent of cells.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# design
set options [list -top $top]
foreach module $blackboxes {
  lappend options -blackbox $module
}
read_rtl {*}$options {*}$files

read_sdc -read_dir /opt/signoff $sdc

# the instantiated clock gates stay, also those whose enable is constant
set gates [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"]
if {[llength $gates]} {
  set_dont_touch $gates
}

synthesize -stages $out/stages

# results
write_netlist $out/synth.v

# The netlist reader of layout and timing refuses parameters on an instance.
# A hardened block is built once for its default parameters, so its
# instances are written without them.
if {[llength $blackboxes]} {
  set channel [open $out/synth.v]
  set text [read $channel]
  close $channel
  foreach module $blackboxes {
    regsub -all "(\n\\s*$module) #\\(\\.\[^;\]*?\\)\\) " $text {\1 } text
  }
  set channel [open $out/synth.v w]
  puts -nonewline $channel $text
  close $channel
}
report_results > $out/results.txt
report_cell_usage > $out/cells.txt
report_design_area > $out/area.txt
report_estimate > $out/estimate.txt
report_checks -path_count 20 > $out/paths.txt
