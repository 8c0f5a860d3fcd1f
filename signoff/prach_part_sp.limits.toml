# Foremast-PRACH-SP partition: the specification's limits
kind = "block"
kit = "ihp-sg13g2"
cells = 56000                  # twice the planned 28,000 cells of a partition at 20 lanes

[limits]
ir_drop_pct = 1.0              # this level's share: 2% at 1.25 times peak power is 1.6% at the workload's power, 1.0 here and 0.6 at the top

[routing]
top_layer = "Metal5"           # signals on Metal1 to Metal5
top_supply_layer = "TopMetal1" # partition grid on Metal5 and TopMetal1

# core clock, 153.6 MHz; setup uncertainty 3%, hold 50 ps
[[timing.clock]]
name = ["clk"]
modes = ["func", "mbist"]
period_ns = 6.51
uncertainty_ns = [0.05, 0.196]

# scan shift at 25 MHz
[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]
