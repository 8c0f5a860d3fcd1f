include = "signoff/prach_top.limits.toml"
design = "design.json"
# The top holds the whole design and a die of 7.4 mm2, so every tool gets
# three times its usual time.
patience = 3

[vars]
part_views = "build/prach_part/views"

[files]
synth = "build/prach_top/synth.v"
def = "build/prach_top/final.def"
gds = "build/prach_top/final.gds"

# The symbol buffers are simulated with a model of their own around the kit's
# core, in which the testbench can hold one read-data bit stuck.
[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"
model = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v", "tb/sram_2p_256x32.sv"]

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

# The block is fed at the chip's five taps alone: a 30 um TopMetal1 landing
# a rail on the straps over the middle of each partition at the north and
# south die edges, and a pair over the spine at the die centre.
[power]
sources.VDD = [["TopMetal1", 560.16, 5.00], ["TopMetal1", 570.16, 5.00], ["TopMetal1", 580.16, 5.00],
               ["TopMetal1", 2172.16, 5.00], ["TopMetal1", 2182.16, 5.00], ["TopMetal1", 2192.16, 5.00],
               ["TopMetal1", 560.16, 2678.80], ["TopMetal1", 570.16, 2678.80], ["TopMetal1", 580.16, 2678.80],
               ["TopMetal1", 2172.16, 2678.80], ["TopMetal1", 2182.16, 2678.80], ["TopMetal1", 2192.16, 2678.80],
               ["TopMetal1", 1346.16, 1334.40], ["TopMetal1", 1356.16, 1334.40], ["TopMetal1", 1366.16, 1334.40],
               ["TopMetal1", 1346.16, 1349.40], ["TopMetal1", 1356.16, 1349.40], ["TopMetal1", 1366.16, 1349.40]]
sources.VSS = [["TopMetal1", 600.16, 5.00], ["TopMetal1", 610.16, 5.00], ["TopMetal1", 620.16, 5.00],
               ["TopMetal1", 2132.16, 5.00], ["TopMetal1", 2142.16, 5.00], ["TopMetal1", 2152.16, 5.00],
               ["TopMetal1", 600.16, 2678.80], ["TopMetal1", 610.16, 2678.80], ["TopMetal1", 620.16, 2678.80],
               ["TopMetal1", 2132.16, 2678.80], ["TopMetal1", 2142.16, 2678.80], ["TopMetal1", 2152.16, 2678.80],
               ["TopMetal1", 1386.16, 1334.40], ["TopMetal1", 1396.16, 1334.40], ["TopMetal1", 1406.16, 1334.40],
               ["TopMetal1", 1386.16, 1349.40], ["TopMetal1", 1396.16, 1349.40], ["TopMetal1", 1406.16, 1349.40]]

# The top is checked with the kit's main rules, as a release of a block of
# over 10,000 cells is; the extra rules run on one core and would take
# over an hour on this die.
[decks]
extra_rules = false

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

[[allow]]
what = "unread_input"
names = ["hburst[0]", "hburst[1]", "hburst[2]", "hprot[0]", "hprot[1]", "hprot[2]", "hprot[3]", "htrans[0]"]
reason = "the AHB-Lite slave accepts every burst and protection type alike, and tells a transfer from an idle or busy cycle by htrans[1] alone"

# clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_core_regs.irq_pending", "u_host_crossing.core_ack", "u_host_crossing.host_request", "u_test.bist_hold", "u_test.part_done", "u_test.part_fail", "u_test.u_ijtag.run", "u_test.u_mbist.done", "u_test.u_mbist.fail"]
reason = "levels that hold for many cycles of the receiving clock (the interrupt, the two halves of the host handshake, the BIST start, hold and status), each taken by a two-stage synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset.stage1", "u_core_reset.stage2"]
reason = "rst_n is asserted asynchronously and released through the core's reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_core_reset.stage2"]
reason = "the core's synchronized reset state is taken into the host domain by a reset synchronizer of its own"

[[crossing]]
scheme = "qualified"
from = ["u_host_crossing.held_write", "u_host_crossing.held_addr", "u_host_crossing.held_wdata"]
reason = "held in the host domain from the request until its acknowledge, and taken in the core domain only on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_host_crossing.core_rdata", "u_host_crossing.core_error"]
reason = "held in the core domain from the response until the request falls, and used in the host domain only once the acknowledge has passed its synchronizer"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched after placement; the RTL declares the ports and ties the outputs low"

[[coverage.exclude]]
module = "prach_zc_rom"
text = ["default: value = 6'b000_000;"]
reason = "the lane recursion keeps theta below 139, so the codes 139 to 255 never reach the table"
