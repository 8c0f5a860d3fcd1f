set level prach_top_sp

# floorplan
# The die is lower than 1.0's, so the beam table moves 40 um closer to the
# north edge to stay clear of the partitions' pin band beside the channel.
set entry_zone 110.0
