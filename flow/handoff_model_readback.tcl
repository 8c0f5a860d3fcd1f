source flow/handoff_common.tcl

# The top's timing model stands alone in a wrapper and is timed against the
# same port constraints as the top's netlist, so the two must give the same
# port slacks. The constraints count from the clock ports, since the
# netlist's registers are not in the wrapper.
set name $::env(HANDOFF_CORNER)
set views $::env(HANDOFF)
if {$::env(READBACK_VIEW) eq "model"} {
  read_lef [kit_file lef sg13g2_tech.lef]
  read_lef $views/$design/$design.lef
  read_liberty [kit_file lib sg13g2_stdcell_[dict get $corner_names $name].lib]
  read_liberty $views/$design/${design}_$name.lib
  read_verilog $::env(WRAPPER)
  link_design [file rootname [file tail $::env(WRAPPER)]]
} else {
  read_kit [dict get $corner_names $name] $srams
  read_lef $views/$partition/$partition.lef
  read_liberty $views/$partition/${partition}_$name.lib
  read_verilog $views/$design/$design.v
  link_design $design
  read_spef $views/$design/${design}_$name.spef
}
read_checked_sdc $::env(PORT_SDC)

proc worst {kind args} {
  set paths [find_timing_paths -path_delay $kind {*}$args -group_path_count 1]
  if {![llength $paths]} {
    error "no $kind path [join $args]"
  }
  tcl::mathfunc::min {*}[lmap path $paths {get_property $path slack}]
}

set inputs [all_inputs -no_clocks]
set outputs [all_outputs]
puts [format "ports: %s %s setup %.3f ns in, %.3f ns out; hold %.3f ns in, %.3f ns out" $::env(READBACK_VIEW) $name \
  [worst max -from $inputs] [worst max -to $outputs] [worst min -from $inputs] [worst min -to $outputs]]
