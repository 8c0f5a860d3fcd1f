include = "signoff/prach_top.limits.toml"
design = "design.json"

[vars]
part_views = "build/prach_part/views"

[files]
synth = "build/prach_top/synth.v"
def = "build/prach_top/final.def"
gds = "build/prach_top/final.gds"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "prach_part"
lef = "$part_views/prach_part.lef"
gds = "build/prach_part/final.gds"
lib = { slow = "$part_views/prach_part_slow.lib", typical = "$part_views/prach_part_typ.lib", fast = "$part_views/prach_part_fast.lib" }

[[mode]]
name = "func"
sdc = ["sdc/prach_top.sdc"]
vars = { SDC_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["sdc/prach_top.sdc"]
vars = { SDC_MODE = "shift" }

[[mode]]
name = "mbist"
sdc = ["sdc/prach_top.sdc"]
vars = { SDC_MODE = "mbist" }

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
