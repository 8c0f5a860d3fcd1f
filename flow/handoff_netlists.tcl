source flow/handoff_common.tcl

read_level {slow}
write_verilog $::env(OUT)
write_verilog -include_pwr_gnd $::env(OUT_SUPPLIES)
