set design prach_top
set level prach_top
set threads 4
set srams {
  RM_IHPSG13_1P_256x64_c2_bm_bist
  RM_IHPSG13_1P_64x64_c2_bm_bist
  RM_IHPSG13_1P_256x48_c2_bm_bist
}
set partition prach_part

# floorplan
set part_gap 10.0
set channel_height 40.0
set die_margin 10.0
set partitions {
  u_part0 north west R0
  u_part1 north east MY
  u_part2 south west MX
  u_part3 south east R180
}
set sram_halo 5.0
set gap_side_halo 0.0
set beam_table_master RM_IHPSG13_1P_64x64_c2_bm_bist
set report_queue_master RM_IHPSG13_1P_256x64_c2_bm_bist
set candidate_master RM_IHPSG13_1P_256x48_c2_bm_bist
set entry_zone 150.0
set south_zone 40.0
set pin_zone 240.0
set sram_orientations {R90 R270}
# The spine is fixed at 391.68 um, which keeps the die within the outline
# before the occasion handling. The current cells start there at 71.9%, and
# spines that started at 64% to 72.9% routed with no violation, so the
# floorplan stops beyond 72% (runs/outline_repairs.rst,
# runs/latency_repairs.rst). The target is the start at which the spine
# routed with margin.
set target_utilization 0.66
set spine_width 391.68
set spine_utilization_limit 0.72

# pins
set channel_pin_layers {Metal3 Metal5}
set channel_pin_step 0.21
set channel_pin_gap 0.84
set edge_pin_layers {Metal2 Metal4}
set edge_pin_step 0.96
set pin_group_gap 3.84
set west_pins {
  {smp0_valid smp0_first smp0_beam smp0_i smp0_q smp0_ready}
  {smp1_valid smp1_first smp1_beam smp1_i smp1_q smp1_ready}
  {smp2_valid smp2_first smp2_beam smp2_i smp2_q smp2_ready}
  {smp3_valid smp3_first smp3_beam smp3_i smp3_q smp3_ready}
}
set east_pins {
  {rpt_valid rpt_ready rpt_data}
}
set north_pins {
  {hclk hresetn hsel htrans hwrite hsize hburst hprot haddr hwdata hready}
  {clk rst_n}
  {hreadyout hresp hrdata irq}
}
set south_pins {
  {tck trst_n tms tdi tdo}
  {test_mode scan_en scan_in scan_out}
}

# power grid
set tap_width 30.0
set tap_pitch 40.0
set spine_strap_width 12.0
set spine_strap_pitch 40.0
# At 0.84 um from the spine's edges a fourth strap pair fits on each side
# of the tap pair, over the logic between the SRAMs.
set spine_strap_edge 0.84
set rail_width 0.44
set rail_via_columns 4
set metal5_width 2.0
set metal5_pitch 22.68
set margin_strap_width 2.5
set supply_pin_layer TopMetal1
set drop_activity 0.1

# scan
set scan_clocks {clk hclk}
set scan_ports {16 clk 17 clk 18 clk 19 hclk}
set scan_twins {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
}
set sync_first_stage {*.stage1*}
set scan_enable_fanout 16
set scan_band 40.0

# placement
set routing_layers Metal2-Metal5
# Repair adds 11 to 18% to the synthesized cells, so a spine that starts at
# 66% is 73% to 75% full once placed. The placer spreads the cells to 76%,
# below what they fill once repaired, because at 80% the resolver's entries
# crowded and its compare paths missed setup after the repair on the routes
# (runs/latency_repairs.rst). The floorplan check holds the placed spine to
# 80% as before.
set place_density 0.76
set placed_utilization_limit 0.80
set layer_adjustments {Metal2 0.5 Metal3 0.4 Metal4 0.2 Metal5 0.2}
set wns_target -0.33
set tie_fanout 8
set tie_reach 60.0
set setup_margin 0.0
set dont_use {
  sg13g2_dl*
  sg13g2_ebufn*
  sg13g2_einvn*
  sg13g2_lgcp_1
  sg13g2_slgcp_1
  sg13g2_sighold
  sg13g2_antennanp
  sg13g2_dfrbp_2
}

# clock tree
set clock_buffers {sg13g2_buf_8 sg13g2_buf_16}
set clock_root_buffer sg13g2_buf_16
set clock_cluster_size 8
set clock_cluster_diameter 60
set clock_max_skew 0.3
set early_ports {rpt_valid rpt_data*}
set early_registers {u_detect.u_resolver.cand_word* u_detect.u_resolver.cand_low* u_detect.u_resolver.cand_high*}
set early_levels 1
set partition_clock_buffers 2
set hold_cells {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
set hold_uncertainty 0.05
set hold_margin 0.05
set sram_hold_margin 0.1
set removal_delay_cell sg13g2_dlygate4sd3_1
# Flat timing of both levels takes the ports' clock reference from every
# register, the partitions' included, so it differs from the top's own, and
# removal from rst_n is padded to a wider margin.
set removal_margin 0.15
set cts_setup_margin 0.2

# routing
set diode_cell sg13g2_antennanp
set route_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
set antenna_margin 10
set antenna_rounds 3
set drc_rounds 1
set reroute_reach 3.0
set route_iterations 64
set route_pass_seconds 420

# repair on the routed design
# The kit's extraction rules are nominal, and sign-off scales their
# capacitance by 1.12 and 0.88 for the slow and fast corners.
set rc_spread {slow 1.12 typ 1.0 fast 0.88}
# At 0.1 ns the repaired paths missed by up to 0.026 ns once the spine at
# 70% was extracted, in the resolver's one-cycle loop and on a scan output
# that crosses the spine, so the repair on the routes keeps 0.3 ns in hand.
set eco_setup_margin 0.3

# final
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# variant
# A variant such as the single-port derivative takes these settings and
# changes only what differs, from a file of its own.
if {[info exists ::env(VARIANT)] && $::env(VARIANT) ne ""} {
  source flow/$::env(VARIANT)/top_settings.tcl
}
