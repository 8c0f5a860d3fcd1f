create_clock -name clk -period 6.51 [get_ports clk]
set_input_delay 1.0 -clock clk [get_ports {a rst_n}]
