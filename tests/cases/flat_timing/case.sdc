create_clock -name clk -period 0.5 [get_ports clk]
set_input_delay 0.0 -clock clk [get_ports in]
set_output_delay 0.0 -clock clk [get_ports out]
