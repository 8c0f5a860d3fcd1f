create_clock -name clk -period 0.05 [get_ports clk]
