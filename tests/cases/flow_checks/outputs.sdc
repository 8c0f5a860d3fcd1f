set_output_delay 1.0 -clock clk [get_ports y]
