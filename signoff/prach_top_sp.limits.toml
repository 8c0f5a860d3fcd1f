# Foremast-PRACH-SP top level: the specification's limits
kind = "block"
kit = "ihp-sg13g2"
cells = 40000                  # twice the planned 20,000 cells of the top's own logic

[limits]
ir_drop_pct = 0.6              # this level's share: 2% at 1.25 times peak power is 1.6% at the workload's power, 1.0 in a partition and 0.6 here

[routing]
top_layer = "Metal5"           # signals on Metal1 to Metal5
top_supply_layer = "TopMetal1" # TopMetal2 belongs to the chip's trunks

# core clock, 153.6 MHz; setup uncertainty 3%, hold 50 ps
[[timing.clock]]
name = ["clk"]
modes = ["func", "mbist"]
period_ns = 6.51
uncertainty_ns = [0.05, 0.196]

# AHB-Lite fabric clock, 100 MHz, asynchronous to clk
[[timing.clock]]
name = ["hclk"]
modes = ["func", "mbist"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.3]

# TAP clock, 10 MHz, asynchronous to both
[[timing.clock]]
name = ["tck"]
modes = ["func", "mbist", "shift"]
period_ns = 100.0
uncertainty_ns = [0.05, 3.0]

# scan shift at 25 MHz on every scanned clock
[[timing.clock]]
name = ["clk", "hclk"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# samples from the abutting channelizer, west edge
[[timing.port]]
name = ["smp*"]
modes = ["func", "mbist"]
input_ns = [0.0, 2.6]
output_ns = [0.0, 2.6]

# reports to the scheduler across the die, east edge
[[timing.port]]
name = ["rpt*"]
modes = ["func", "mbist"]
input_ns = [0.0, 3.5]
output_ns = [0.0, 3.5]

# AHB-Lite slave and its interrupt, north edge
[[timing.port]]
name = ["h*", "irq"]
modes = ["func", "mbist"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# TAP, south edge
[[timing.port]]
name = ["tms", "tdi", "tdo", "trst_n"]
modes = ["func", "mbist", "shift"]
input_ns = [0.0, 40.0]
output_ns = [0.0, 40.0]

# scan ports, south edge, and every port while shifting
[[timing.port]]
name = ["scan*", "test_mode"]
modes = ["func", "mbist"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# drivers and loads at every port, clocks included
[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 20.0

# outline within 7 mm2
[[goal]]
figure = "die_area_um2"
max = 7000000

# an occasion's reports leave within 10,240 cycles of its last sample
[[goal]]
figure = "bench_latency_cycles"
max = 10240

# each partition correlates a symbol of every beam and root within the symbol
[[goal]]
figure = "bench_symbol_cycles"
max = 10240

# the full input rate is taken without back-pressure
[[goal]]
figure = "bench_stall_cycles"
max = 0
