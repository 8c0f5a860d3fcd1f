# SDC_MODE selects func, shift or mbist. The layout flow may also ask for
# scan_free, which is func with scan_en and test_mode left unconstrained so
# that scan paths get hold repair.
set mode func
if {[info exists ::env(SDC_MODE)] && $::env(SDC_MODE) ne ""} {
  set mode $::env(SDC_MODE)
}

set period(clk) 6.51
set period(hclk) 10.0
set period(tck) 100.0
if {$mode eq "shift"} {
  set period(clk) 40.0
  set period(hclk) 40.0
}

# clocks
create_clock -name clk -period $period(clk) [get_ports clk]
create_clock -name hclk -period $period(hclk) [get_ports hclk]
create_clock -name tck -period $period(tck) [get_ports tck]

# uncertainty, 3% of each period for setup rounded up to the picosecond
foreach clock {clk hclk tck} {
  set_clock_uncertainty -setup [expr {ceil(30.0 * $period($clock)) / 1000.0}] [get_clocks $clock]
  set_clock_uncertainty -hold 0.05 [get_clocks $clock]
}

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# clock domain crossings
# Each crossing ends in a synchronizer or carries data held for a handshake,
# so its delay is bounded by the shorter period of the two clocks and it has
# no hold check. Clock groups would leave such paths unbounded.
foreach {launch capture} {clk hclk hclk clk clk tck tck clk} {
  set bound [expr {min($period($launch), $period($capture))}]
  set_max_delay $bound -ignore_clock_latency -from [get_clocks $launch] -to [get_clocks $capture]
  set_false_path -hold -from [get_clocks $launch] -to [get_clocks $capture]
}

# test controls
if {$mode eq "shift"} {
  # scan shift with the reset synchronizers bypassed
  set_case_analysis 1 [get_ports scan_en]
  set_case_analysis 1 [get_ports test_mode]
} elseif {$mode ne "scan_free"} {
  # functional operation and memory test
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports test_mode]
}

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.02 [all_outputs]

# port budgets against the mean clock arrival
source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]
set hclk_outside [at_mean_arrival hclk]
set tck_outside [at_mean_arrival tck]

set sample_inputs [get_ports {smp*_valid smp*_i* smp*_q* smp*_beam* smp*_first}]
set sample_outputs [get_ports smp*_ready]
set report_inputs [get_ports rpt_ready]
set report_outputs [get_ports {rpt_valid rpt_data*}]
set host_inputs [get_ports {hresetn hsel haddr* htrans* hwrite hsize* hburst* hprot* hwdata* hready}]
set host_outputs [get_ports {hreadyout hrdata* hresp irq}]
set tap_inputs [get_ports {tms tdi trst_n}]
set tap_outputs [get_ports tdo]
set scan_clk_inputs [get_ports {scan_en test_mode}]
set scan_clk_outputs {}
for {set chain 0} {$chain < 19} {incr chain} {
  set scan_clk_inputs [concat $scan_clk_inputs [get_ports "scan_in\[$chain\]"]]
  set scan_clk_outputs [concat $scan_clk_outputs [get_ports "scan_out\[$chain\]"]]
}
set scan_hclk_inputs [get_ports {scan_in[19]}]
set scan_hclk_outputs [get_ports {scan_out[19]}]

if {$mode eq "shift"} {
  set clk_budget [expr {0.4 * $period(clk)}]
  set hclk_budget [expr {0.4 * $period(hclk)}]

  # every core-clock port, the reset too since test_mode hands it to every register
  set_input_delay {*}$clk_outside -max $clk_budget [concat $sample_inputs $report_inputs $scan_clk_inputs [get_ports rst_n]]
  set_input_delay {*}$clk_outside -min 0.0 [concat $sample_inputs $report_inputs $scan_clk_inputs [get_ports rst_n]]
  set_output_delay {*}$clk_outside -max $clk_budget [concat $sample_outputs $report_outputs $scan_clk_outputs]
  set_output_delay {*}$clk_outside -min 0.0 [concat $sample_outputs $report_outputs $scan_clk_outputs]

  # every host-clock port
  set_input_delay {*}$hclk_outside -max $hclk_budget [concat $host_inputs $scan_hclk_inputs]
  set_input_delay {*}$hclk_outside -min 0.0 [concat $host_inputs $scan_hclk_inputs]
  set_output_delay {*}$hclk_outside -max $hclk_budget [concat $host_outputs $scan_hclk_outputs]
  set_output_delay {*}$hclk_outside -min 0.0 [concat $host_outputs $scan_hclk_outputs]
} else {
  # samples, west edge
  set_input_delay {*}$clk_outside -max 2.6 $sample_inputs
  set_input_delay {*}$clk_outside -min 0.0 $sample_inputs
  set_output_delay {*}$clk_outside -max 2.6 $sample_outputs
  set_output_delay {*}$clk_outside -min 0.0 $sample_outputs

  # reports, east edge
  set_input_delay {*}$clk_outside -max 3.5 $report_inputs
  set_input_delay {*}$clk_outside -min 0.0 $report_inputs
  set_output_delay {*}$clk_outside -max 3.5 $report_outputs
  set_output_delay {*}$clk_outside -min 0.0 $report_outputs

  # AHB-Lite slave and interrupt, north edge
  set_input_delay {*}$hclk_outside -max 5.0 $host_inputs
  set_input_delay {*}$hclk_outside -min 0.0 $host_inputs
  set_output_delay {*}$hclk_outside -max 5.0 $host_outputs
  set_output_delay {*}$hclk_outside -min 0.0 $host_outputs

  # scan ports, south edge
  set_input_delay {*}$clk_outside -max [expr {0.4 * $period(clk)}] $scan_clk_inputs
  set_input_delay {*}$clk_outside -min 0.0 $scan_clk_inputs
  set_output_delay {*}$clk_outside -max [expr {0.4 * $period(clk)}] $scan_clk_outputs
  set_output_delay {*}$clk_outside -min 0.0 $scan_clk_outputs
  set_input_delay {*}$hclk_outside -max [expr {0.4 * $period(hclk)}] $scan_hclk_inputs
  set_input_delay {*}$hclk_outside -min 0.0 $scan_hclk_inputs
  set_output_delay {*}$hclk_outside -max [expr {0.4 * $period(hclk)}] $scan_hclk_outputs
  set_output_delay {*}$hclk_outside -min 0.0 $scan_hclk_outputs

  # rst_n comes from outside with no timing and reaches only the reset
  # synchronizers while test_mode is low, so it is bounded to one core
  # period and has no hold check.
  set_max_delay $period(clk) -ignore_clock_latency -from [get_ports rst_n]
  set_false_path -hold -from [get_ports rst_n]
}

# TAP, south edge
set_input_delay {*}$tck_outside -max 40.0 $tap_inputs
set_input_delay {*}$tck_outside -min 0.0 $tap_inputs
set_output_delay {*}$tck_outside -max 40.0 $tap_outputs
set_output_delay {*}$tck_outside -min 0.0 $tap_outputs
