set design prach_part
set level prach_part
set threads 8
set srams {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist}

# floorplan
# The partition starts at 60% rather than 63%. At 63% the bands between the
# SRAM pairs, which the lanes spill into, overflowed in global routing, and
# their height is set by the SRAMs' pins (runs/layout_part.rst).
set part_width 1160.16
set part_height 1311.66
set core_margins {3.78 3.78 0.96 2.4}
set target_utilization 0.60
set sram_halo 5.0
set symbol_buffer_master RM_IHPSG13_2P_256x32_c2_bm_bist
set profile_master RM_IHPSG13_1P_256x64_c2_bm_bist
set north_band 90.72
set inner_band 170.1
set sram_orientations {R0 MX}
# The two SRAMs of a back-to-back pair stand this far apart. Their wells
# reach their north edges and their Metal2 comes within 0.03 um of it, so
# abutted they break the kit's NW.b and M2.b. The gap is one row, well clear
# of NW.b1's 1.8 um between wells of different nets, so that the rows below
# the lower SRAM stand to it as they did; the layouts of other gaps are in
# runs/macro_edges.rst.
set sram_pair_gap 3.78

# pins
set pin_layers {Metal3 Metal5}
set pin_edge east
set pin_pitch 0.84
set pin_first 12.0
set pin_group_gap 3.36
set pin_groups {
  {clk rst_n}
  {smp_valid smp_first smp_beam smp_i smp_q smp_*}
  {cfg_*}
  {occ_*}
  {cand_*}
  {mbist_*}
  {test_mode scan_*}
}

# power grid
set tap_width 30.0
set tap_pitch 40.0
set tap_band 260.0
set tap_strap_width 16.0
set tap_strap_pitch 40.0
set outer_strap_width 16.0
set outer_strap_pitch 40.0
# Ground has drop to spare, so its straps are narrower, which keeps
# TopMetal1 under the kit's 70% density limit.
set ground_strap_width 11.0
set rail_width 0.44
# Two cuts a layer keep the rails from taking much of the sideways current
# near the tap, which runs on Metal5 alongside them.
set rail_via_columns 2
# A Metal5 strap wider than about 2.8 um meets the via stacks of the other
# net's rails, and pdngen then leaves the whole strap out.
set metal5_width 2.0
set metal5_pitch 22.68
set metal5_near_width 2.0
set metal5_near_pitch 15.12
set metal5_near_depth 240.0
# Both halves of the near pattern carry power. Ground crosses under the
# power tap strap on its SRAM straps, but those of power end under the
# ground tap strap, so power crosses in this band, where the rails took
# part of that current.
set metal5_near_nets {VDD VDD}
set sram_strap_width 5.0
set sram_strap_pitch 20.0
set tap_bar_height 20.0
set tap_bar_reach 300.0
set tap_bar_gap 2.0
# Below the bars the tap straps leave the rails unconnected down to the
# SRAMs, so that the current crossing under the other net's tap strap in the
# north band runs on Metal5 rather than on the rails, and the band's wires
# find more free tracks under the tap pair.
set tap_clear_depth 70.0
set metal5_clearance 0.6
set supply_pin_layer TopMetal1
set drop_activity 0.1

# scan
set scan_clocks {clk}
set scan_ports {0 clk 1 clk 2 clk 3 clk}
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
# The placer spreads the cells to 66%, about the placed utilization, because
# at 72% it packed the power unit's and the sample reader's repair buffers
# into the north band, and their wires across the SRAM column left the
# router 51 shorts on Metal5 (runs/report_repairs.rst). The placed design is
# held to the 72% at which the partition was first seen to route.
set place_density 0.66
set placed_utilization_limit 0.72
set tie_fanout 8
set tie_reach 60.0
set layer_adjustments {Metal2 0.5 Metal3 0.4 Metal4 0.2 Metal5 0.2}
set wns_target -0.33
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
# Liberty's fanout limit of 8 binds the tree as well as the data nets.
# A limit on the distance between buffers, or buf_4 in the list, gave
# chains of single-fanout buffers and 2.5 to 3.9 ns of insertion.
set clock_buffers {sg13g2_buf_8 sg13g2_buf_16}
set clock_root_buffer sg13g2_buf_16
set clock_cluster_size 8
set clock_cluster_diameter 60
set clock_max_skew 0.15
# A ring's read registers took their clock through an 8x buffer whose branch
# spans about 500 um, up to 0.35 ns after the ring's own clock, over the
# specification's 0.3 ns. Such branches get a 16x buffer.
set clock_wide_branch 380.0
# A tree net's load that the router must reach round an SRAM stack by more
# than this length (um) moves to a net on its own side of the stack
# (rehang_detoured_clock_loads). Gaps between SRAMs, or between an SRAM and
# the core's edge, narrower than the channel (um) count as blocked: SP's
# clock nets went round its ring stack rather than through the 10 um gap
# between its two columns, which the signals that cross there fill.
set clock_detour_reach 50.0
set clock_channel 20.0

# hold
# The SRAMs' inputs ask for up to 0.9 ns of hold at the slow corner, so
# they are repaired to a further margin against the routed wires.
set hold_cells {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
set hold_margin 0.05
set sram_hold_margin 0.1
set cts_setup_margin 0.4
set eco_setup_margin 0.1
set eco_electrical_margin 10
set slew_buffer sg13g2_buf_2
set rc_spread {slow 1.12 typ 1.0 fast 0.88}

# ports
# A chain that ends in a lane far from the pins gave scan_out[3] 4.47 ns from
# the clock at the partition's pin, and the spine's 1.05 ns to the top's south
# edge then missed the top's 40% budget by 0.025 ns, so the partition keeps
# 55% of the period outside for its scan outputs.
set scan_output_share 0.55

# routing
set route_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
set diode_cell sg13g2_antennanp
set antenna_margin 30
set route_iterations 64
# Markers that the route leaves in a crowded band are routed again once,
# with the nets around them, another seed and wires off the tracks.
set drc_rounds 1
set reroute_reach 3.0
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# variant
# A variant such as the single-port derivative takes these settings and
# changes only what differs, from a file of its own.
if {[info exists ::env(VARIANT)] && $::env(VARIANT) ne ""} {
  source flow/$::env(VARIANT)/part_settings.tcl
}
