include = "signoff/prach_part.limits.toml"
design = "designs/prach_part.json"

[files]
synth = "build/prach_part/synth.v"
def = "build/prach_part/final.def"
gds = "build/prach_part/final.gds"

# The symbol buffers are simulated with a model of their own around the kit's
# core, in which the testbench can hold one read-data bit stuck.
[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"
model = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v", "tb/sram_2p_256x32.sv"]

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
  ["TopMetal1", 548.83, 1285.41], ["TopMetal1", 556.33, 1285.41], ["TopMetal1", 563.83, 1285.41], ["TopMetal1", 571.33, 1285.41],
  ["TopMetal1", 548.83, 1292.91], ["TopMetal1", 556.33, 1292.91], ["TopMetal1", 563.83, 1292.91], ["TopMetal1", 571.33, 1292.91],
  ["TopMetal1", 548.83, 1300.41], ["TopMetal1", 556.33, 1300.41], ["TopMetal1", 563.83, 1300.41], ["TopMetal1", 571.33, 1300.41],
  ["TopMetal1", 548.83, 1307.91], ["TopMetal1", 556.33, 1307.91], ["TopMetal1", 563.83, 1307.91], ["TopMetal1", 571.33, 1307.91]]
sources.VSS = [
  ["TopMetal1", 588.83, 1285.41], ["TopMetal1", 596.33, 1285.41], ["TopMetal1", 603.83, 1285.41], ["TopMetal1", 611.33, 1285.41],
  ["TopMetal1", 588.83, 1292.91], ["TopMetal1", 596.33, 1292.91], ["TopMetal1", 603.83, 1292.91], ["TopMetal1", 611.33, 1292.91],
  ["TopMetal1", 588.83, 1300.41], ["TopMetal1", 596.33, 1300.41], ["TopMetal1", 603.83, 1300.41], ["TopMetal1", 611.33, 1300.41],
  ["TopMetal1", 588.83, 1307.91], ["TopMetal1", 596.33, 1307.91], ["TopMetal1", 603.83, 1307.91], ["TopMetal1", 611.33, 1307.91]]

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
