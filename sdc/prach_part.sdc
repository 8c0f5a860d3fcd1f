# SDC_MODE selects func, shift or mbist. The layout flow may also ask for
# scan_free, which is func with scan_en and test_mode left unconstrained so
# that scan paths get hold repair.
set mode func
if {[info exists ::env(SDC_MODE)] && $::env(SDC_MODE) ne ""} {
  set mode $::env(SDC_MODE)
}

set period [expr {$mode eq "shift" ? 40.0 : 6.51}]

# clock
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup [expr {ceil(30.0 * $period) / 1000.0}] [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# test controls
if {$mode eq "shift"} {
  # scan shift with the reset synchronizer bypassed
  set_case_analysis 1 [get_ports scan_en]
  set_case_analysis 1 [get_ports test_mode]
} elseif {$mode ne "scan_free"} {
  # functional operation and memory test
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports test_mode]
}

# drivers and loads
# Timing views are written with SDC_VIEWS=1 and no input drivers, because the
# driver's delay would otherwise be counted into every arc of the view.
if {![info exists ::env(SDC_VIEWS)] || $::env(SDC_VIEWS) ne "1"} {
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.02 [all_outputs]

# port budgets, 45% of the period outside for every port
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set budget [expr {0.45 * $period}]

# The top drives rst_n from its own reset synchronizer, so it is timed like
# every other port although the partition synchronizes it again.
set inputs [get_ports -filter "direction == input" {rst_n smp_* cfg_* occ_* cand_* mbist_* scan_* test_mode}]
set_input_delay {*}$outside -max $budget $inputs
set_input_delay {*}$outside -min 0.0 $inputs
set_output_delay {*}$outside -max $budget [all_outputs]
set_output_delay {*}$outside -min 0.0 [all_outputs]

# The scan outputs run on across the spine to the top's south edge, where the
# top's own budget gives them 40% of the period. Where the layout settings
# ask for it, they keep a larger share outside the partition.
if {[info exists ::scan_output_share]} {
  set_output_delay {*}$outside -max [expr {$::scan_output_share * $period}] [get_ports scan_out*]
}
