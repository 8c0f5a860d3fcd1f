set level prach_top_sp

# floorplan
# The die is lower than 1.0's, so the beam table moves 40 um closer to the
# north edge to stay clear of the partitions' pin band beside the channel.
set entry_zone 110.0

# SP's spine stays at its released 507.36 um, so that the die and the taps
# of its sign-off configuration stay where the release put them. Its start
# counts the SRAMs' halos on every side.
set spine_width 507.36
set spine_utilization_limit 0.62
set gap_side_halo 5.0

# power grid
# The spine's Metal5 pairs stop short of the centre channel, where 1.0's
# run on across it, and its TopMetal1 straps keep their released places.
set metal5_clear_channel 1
set spine_strap_edge 2.0

# spare cells
# The spine is 456 um wide, so a pitch of 152 um gives it three columns of
# clusters rather than four. The clusters nearest the AHB-Lite slave and the
# TAP take their flops' clock from hclk and tck, the rest from clk.
set spare_pitch 152.0
set spare_reach 150.0
set spare_clearance 10.0
set spare_domains {hclk u_ahb_slave.* tck u_test.u_tap.*}

# hold
# Flat timing of both levels found a scan input 4 ps short of hold at the
# fast corner where the top alone had 0.07 ns, so paths from the input ports
# are padded to 0.12 ns where their setup has 1 ns of room.
set port_hold_margin 0.12
set port_hold_setup_room 1.0

# setup
# The budgets of the top's ports count from the mean clock arrival of every
# register, and the partition's views put it later than flat timing of both
# levels does, so a sample ready output with +0.25 ns at the top alone had
# -0.08 ns flat. The top repairs setup to a wider margin.
set cts_setup_margin 0.45
set eco_setup_margin 0.4

# placement
# The nets between the ports and their buffers are kept from repair as
# well, since setup repair after the tree once drove a scan input port's
# buffer through an inverter pair.
set keep_port_nets 1

# SP's released layout was placed at this density.
set place_density 0.72
unset placed_utilization_limit
