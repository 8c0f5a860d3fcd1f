set srams {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist}

# floorplan
set part_width 900.0
set part_height 1100.0
set target_utilization 0.63
set sram_halo 5.0
set sram_orientations {R0 MX}

# pins
set pin_layers {Metal3 Metal5}
set pin_groups {
  {clk rst_n}
  {test_mode scan_*}
}
set supply_pin_layer TopMetal1

# scan
set scan_ports {0 clk}
set sync_first_stage {*.stage1*}
set scan_enable_fanout 16

# placement
set routing_layers Metal2-Metal5
set place_density 0.72

# start utilization
set scan_twins {sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1}

# the two SRAMs of a back-to-back pair stand this far apart
set sram_pair_gap 2.0
