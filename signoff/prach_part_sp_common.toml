include = "signoff/prach_part_sp.limits.toml"
design = "designs/prach_part_sp.json"

# The single-port symbol buffers are simulated with a model of their own
# around the kit's core, in which the testbench can hold one read-data bit
# stuck.
[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"
model = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v", "tb/sram_1p_256x32.sv"]

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# the top's memories, for the bench that tests the partition in place
[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

# The partition is fed at its own tap alone: one 30 um TopMetal1 landing a
# rail at the middle of the north edge, over the tap pair of straps, given
# as a 4 by 4 array of points over the landing.
[power]
sources.VDD = [
  ["TopMetal1", 556.75, 1126.65], ["TopMetal1", 564.25, 1126.65], ["TopMetal1", 571.75, 1126.65], ["TopMetal1", 579.25, 1126.65],
  ["TopMetal1", 556.75, 1134.15], ["TopMetal1", 564.25, 1134.15], ["TopMetal1", 571.75, 1134.15], ["TopMetal1", 579.25, 1134.15],
  ["TopMetal1", 556.75, 1141.65], ["TopMetal1", 564.25, 1141.65], ["TopMetal1", 571.75, 1141.65], ["TopMetal1", 579.25, 1141.65],
  ["TopMetal1", 556.75, 1149.15], ["TopMetal1", 564.25, 1149.15], ["TopMetal1", 571.75, 1149.15], ["TopMetal1", 579.25, 1149.15]]
sources.VSS = [
  ["TopMetal1", 596.75, 1126.65], ["TopMetal1", 604.25, 1126.65], ["TopMetal1", 611.75, 1126.65], ["TopMetal1", 619.25, 1126.65],
  ["TopMetal1", 596.75, 1134.15], ["TopMetal1", 604.25, 1134.15], ["TopMetal1", 611.75, 1134.15], ["TopMetal1", 619.25, 1134.15],
  ["TopMetal1", 596.75, 1141.65], ["TopMetal1", 604.25, 1141.65], ["TopMetal1", 611.75, 1141.65], ["TopMetal1", 619.25, 1141.65],
  ["TopMetal1", 596.75, 1149.15], ["TopMetal1", 604.25, 1149.15], ["TopMetal1", 611.75, 1149.15], ["TopMetal1", 619.25, 1149.15]]

[[mode]]
name = "func"
sdc = ["sdc/prach_part.sdc"]
vars = { SDC_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["sdc/prach_part.sdc"]
vars = { SDC_MODE = "shift" }

[[mode]]
name = "mbist"
sdc = ["sdc/prach_part.sdc"]
vars = { SDC_MODE = "mbist" }

# every port is registered on both sides of the boundary, and the top's half
# of each path takes 45% of the period
[[timing.port]]
name = ["*"]
input_pct = [0.0, 45.0]
output_pct = [0.0, 45.0]
driver = "sg13g2_buf_4"
load_ff = 20.0

[[allow]]
what = "unread_input"
names = ["cfg_data[48]", "cfg_data[49]", "cfg_data[50]", "cfg_data[51]", "cfg_data[52]", "cfg_data[53]", "cfg_data[54]", "cfg_data[55]", "cfg_data[56]", "cfg_data[57]", "cfg_data[58]", "cfg_data[59]", "cfg_data[60]", "cfg_data[61]", "cfg_data[62]", "cfg_data[63]"]
reason = "the beam parameter words have no field in bits 63 to 48; only the top's beam table keeps them"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched after placement; the RTL declares the ports and ties the outputs low"

[[coverage.exclude]]
module = "prach_zc_rom"
text = ["default: value = 6'b000_000;"]
reason = "the lane recursion keeps theta below 139, so the codes 139 to 255 never reach the table"

# Two beams of partition 0 give 108 candidates on 27 keys, so the cap of 64
# keeps only the first 10 of the second beam's slot 0 candidates, which hold
# its strongest peaks, and slot 1's must follow slot 0's
# (tests/cases/slot_order).
# Samples come every four cycles on ring 0's beam of each partition, faster
# than the correlator takes its symbols, so ring 0 fills while its older
# symbol is read and samples wait at its last free word
# (tests/cases/ring_fill). The partition is tested in place, so the bench
# takes the top's RTL as well.
[[extra_bench]]
top = "prach_tb"
files = ["rtl/top/*.sv", "tb/prach_tb.sv"]
plusargs = ["+test=backpressure +case=ring_fill", "+test=bursty +case=slot_order"]
