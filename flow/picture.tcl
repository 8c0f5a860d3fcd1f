set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef
read_lef $platform/sg13g2_tech.lef
read_lef $platform/sg13g2_stdcell.lef
foreach lef [glob $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_*_c2_bm_bist.lef] {
  if {[file exists $platform/[file tail $lef]]} {
    set lef $platform/[file tail $lef]
  }
  read_lef $lef
}
foreach lef $::env(EXTRA_LEFS) {
  read_lef $lef
}
read_def $::env(DEF)

# units by colour
# Synthesis flattened the logic, so only the registers keep their unit's
# name. They are coloured by unit, in the order of the highlight groups
# (green, yellow, cyan, magenta, red, dark green).
set units {
  prach_part {
    u_correlator.u_lanes.* u_derotator.* u_symbol_writer.* u_correlator.gen_search*
    u_param_bank.* u_correlator.u_profile.*
  }
  prach_top {
    u_detect.u_resolver.* u_detect.u_store.* u_ingress.* u_detect.u_queue.*
    u_beam_table.* u_test.*
  }
}
set block [ord::get_db_block]
if {[dict exists $units [$block getName]]} {
  set group 0
  foreach pattern [dict get $units [$block getName]] {
    select -type Inst -name $pattern -highlight $group
    incr group
  }
}

# spare clusters, where the level has them
foreach inst [$block getInsts] {
  if {[string match spare_c* [$inst getName]]} {
    select -type Inst -name spare_c* -highlight 7
    break
  }
}

# the supply layers would hide the cells
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set die [$block getDieArea]
gui::fit
save_image -width $::env(WIDTH) \
  -area [list 0 0 [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]] \
  -display_option {Layers/Metal1 false} \
  -display_option {Layers/Metal5 false} \
  -display_option {Layers/TopMetal1 false} \
  $::env(PNG)
exit
