set level prach_part_sp
set srams {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist}

# floorplan
# The single-port rings stand two abreast in one back-to-back pair above
# the profile pair, so the partition is lower than 1.0's and starts at the
# specified 63%.
set part_width 1176.00
set part_height 1152.90
# The band between the ring pair and the profile pair takes the lanes' spill
# and the search, and it is where global routing crowds, so the rows that
# keep the start at 63% go there.
set inner_band 196.56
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

# routing
# The estimates on the global routes take the extraction's resistance (0.44
# ohm/um on every signal layer, 20 ohm a via) and a capacitance fitted to the
# extracted routes of this partition, in kilohms and picofarads per micron.
# The platform's values give Metal5 about half the extracted capacitance and a
# via a tenth of its resistance, and the slow corner read 0.5 ns better than
# the extracted routes (runs/estimate.rst).
set route_layer_rc {
  Metal2 4.4e-4 1.72e-4
  Metal3 4.4e-4 1.61e-4
  Metal4 4.4e-4 1.37e-4
  Metal5 4.4e-4 1.50e-4
}
set route_via_rc {Via1 0.020 Via2 0.020 Via3 0.020 Via4 0.020}

# placement
# As in 1.0, the placer spreads the cells to about their placed utilization,
# since at 72% the band between the ring pair and the profile pair crowded
# to 134% in global routing, eleven clock nets lost their rule, and the
# routed clock tree spread by 0.89 ns (runs/report_repairs.rst).
set place_density 0.68
