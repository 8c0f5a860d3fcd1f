include = "signoff/prach_part.limits.toml"
design = "designs/prach_part.json"

[files]
synth = "build/prach_part/synth.v"
def = "build/prach_part/final.def"
gds = "build/prach_part/final.gds"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# the top's memories, for the bench that tests the partition in place
[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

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

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched after placement; the RTL declares the ports and ties the outputs low"

[[coverage.exclude]]
module = "prach_march"
text = ["if ((a_check[1] & a_mismatch) | (b_check[1] & b_mismatch)) begin"]
reason = "no input reaches a failing compare in simulation: the SRAM models hold no faults, and the BIST hold keeps every functional port off the memories under test"

[[coverage.exclude]]
module = "prach_zc_rom"
text = ["default: value = 6'b000_000;"]
reason = "the lane recursion keeps theta below 139, so the codes 139 to 255 never reach the table"
