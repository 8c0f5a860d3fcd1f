set level prach_part_sp
set srams {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist}

# floorplan
# The single-port rings stand two abreast in one back-to-back pair above
# the profile pair, so the partition is lower than 1.0's and starts at the
# specified 63%.
set part_width 1176.00
set part_height 1126.44
set target_utilization 0.63
set symbol_buffer_master RM_IHPSG13_1P_256x32_c2_bm_bist
set symbol_buffers_abreast 2

# spare cells
# Clusters stand about 150 um apart over the rows, so that a logic cell is
# at most about 150 um from one, and clear of the SRAMs' halos.
set spare_pitch 150.0
set spare_reach 150.0
set spare_clearance 10.0
set spare_domains {}
