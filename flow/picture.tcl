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

# the supply layers would hide the cells
save_image -width $::env(WIDTH) \
  -display_option {Layers/Metal1 false} \
  -display_option {Layers/Metal5 false} \
  -display_option {Layers/TopMetal1 false} \
  $::env(PNG)
