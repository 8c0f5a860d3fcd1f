set level prach_top_sp

# floorplan
# The die is lower than 1.0's, so the beam table moves 40 um closer to the
# north edge to stay clear of the partitions' pin band beside the channel.
set entry_zone 110.0

# power grid
# The spine's Metal5 pairs stop short of the centre channel, where 1.0's
# run on across it.
set metal5_clear_channel 1
