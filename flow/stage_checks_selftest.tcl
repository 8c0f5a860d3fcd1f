source flow/common.tcl

# Each stage check must pass a small good layout and stop on each bad one.
set cases tests/cases/flow_checks
set design small
set level small
set macro RM_IHPSG13_1P_64x64_c2_bm_bist
set failures 0

proc expect_stop {name pattern script} {
  if {[catch {uplevel 1 $script} message]} {
    if {[regexp -- $pattern $message]} {
      puts "stopped as expected: $name ($message)"
      return
    }
    puts "MISS  $name stopped with another message: $message"
  } else {
    puts "MISS  $name passed a bad input"
  }
  incr ::failures
}

proc expect_pass {name script} {
  if {[catch {uplevel 1 $script} message]} {
    puts "MISS  $name failed a good input: $message"
    incr ::failures
  } else {
    puts "passed as expected: $name"
  }
}

set_thread_count 1
read_kit slow_1p08V_125C [list $macro]
read_verilog $cases/small.v
link_design $design

# constraints
expect_stop "unmatched constraint" {do not exist} {read_checked_sdc $cases/unmatched.sdc}
expect_pass "constraints" {read_checked_sdc $cases/clock.sdc}
expect_stop "unconstrained endpoint" {unconstrained endpoints} {check_constrained}
read_checked_sdc $cases/outputs.sdc
expect_pass "constrained endpoints" {check_constrained}

# macros
initialize_floorplan -site CoreSite -die_area {0 0 1700 260} -core_area {10 10 1690 250}
make_layer_tracks
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set master [[ord::get_db] findMaster $macro]
set memory0 [odb::dbInst_create $block $master memory0]
set memory1 [odb::dbInst_create $block $master memory1]
place_macro -macro_name memory0 -location {20 20} -orientation R0 -exact
place_macro -macro_name memory1 -location {850 20} -orientation R0 -exact
$memory0 setPlacementStatus FIRM
$memory1 setPlacementStatus FIRM
expect_pass "legal macros" {check_macros}

proc move_macro {inst x y} {
  $inst setPlacementStatus PLACED
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
}
lassign [$memory1 getLocation] x y
move_macro $memory1 [expr {$x + 1}] $y
expect_stop "macro off the grid" {off the manufacturing grid} {check_macros}
move_macro $memory1 [expr {120 * $dbu}] $y
expect_stop "overlapping macros" {overlap} {check_macros}
move_macro $memory1 [expr {1600 * $dbu}] $y
expect_stop "macro outside the core" {outside the core} {check_macros}
move_macro $memory1 $x $y
$memory1 setPlacementStatus PLACED
expect_stop "macro not fixed" {not fixed} {check_macros}
$memory1 setPlacementStatus FIRM
expect_pass "macros restored" {check_macros}

# detours round the macros, for the clock tree's loads
# memory0 stands 10 um from the core's left edge, a gap narrower than a
# 20 um channel, so a wire across it goes round its right edge.
proc expect_detour {name expected args} {
  set found [macro_detour [macro_boxes] 20.0 {*}$args]
  if {$found != $expected} {
    puts "MISS  $name: detour $found, expected $expected"
    incr ::failures
  } else {
    puts "passed as expected: $name ($found)"
  }
}
set box [$memory0 getBBox]
set mid [expr {[$box xMin] + 100 * $dbu}]
set below [expr {[$box yMin] - 5 * $dbu}]
set above [expr {[$box yMax] + 5 * $dbu}]
expect_detour "wire beside the macros" 0 [expr {[$box xMax] + 5 * $dbu}] $below [expr {[$box xMax] + 5 * $dbu}] $above
expect_detour "wire across a macro" [expr {2 * ([$box xMax] - $mid)}] $mid $below $mid $above
expect_detour "wire to the macro's own pin" 0 $mid $below $mid [$box yMin] [list $memory0]
expect_detour "wire along a macro's foot" 0 $mid $below [expr {$mid + 50 * $dbu}] $below

# the supply and routing cases use the standard cells alone
odb::dbInst_destroy $memory0
odb::dbInst_destroy $memory1

# supplies
place_pins -hor_layers Metal3 -ver_layers Metal2
global_placement -skip_initial_place -density 0.3
detailed_placement
connect_supplies
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 4.0 -pitch 40.0 -offset 20.0
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
pdngen
expect_pass "supplies" {check_supplies}
set inverter [$block findInst invert]
set supply [$inverter findITerm VDD]
$supply disconnect
expect_stop "unconnected supply pin" {on no net} {check_supplies}
global_connect
expect_pass "supplies restored" {check_supplies}

# routing
expect_stop "unrouted nets" {have no wire} {check_routed}
set_routing_layers -signal Metal2-Metal5
global_route
detailed_route -bottom_routing_layer Metal2 -top_routing_layer Metal5 -output_drc /dev/null -verbose 0
expect_pass "routed nets" {check_routed}

# router violations
set ::env(PENDING) $cases/pending_other
expect_pass "no router violations" {check_router_drc $cases/drc_none.rpt}
expect_stop "router violations" {left 2 violations} {check_router_drc $cases/drc_two.rpt}
expect_stop "missing router report" {no router report} {check_router_drc $cases/no_such.rpt}
set ::env(PENDING) $cases/pending_listed
expect_pass "listed router violations" {check_router_drc $cases/drc_two.rpt}

# electrical limits
set ::env(PENDING) $cases/pending_other
close [file tempfile electrical_report]
expect_pass "electrical limits met" {check_electrical func slow $electrical_report}
set_max_transition 0.001 [current_design]
expect_stop "electrical limits missed" {over their slew} {check_electrical func slow $electrical_report}
file delete $electrical_report

# slack
set ::env(PENDING) $cases/pending_other
expect_pass "positive slack" {check_slack func slow}
read_checked_sdc $cases/fast_clock.sdc
expect_stop "negative slack" {negative slack in func} {check_slack func slow}
set ::env(PENDING) $cases/pending_listed
expect_pass "listed negative slack" {check_slack func slow}

# ties
# A spare inverter or buffer may hang on a tie cell, since its output is
# open, and any other may not.
set diode_cell sg13g2_antennanp
set tie [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_tielo] tie_case]
set tie_net [odb::dbNet_create $block tie_case_net]
[$tie findITerm L_LO] connect $tie_net
set spare [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_inv_2] spare_c00_inv_2_0]
[$spare findITerm A] connect $tie_net
expect_pass "spare inverter on a tie" {check_tie_nets 8}
set stray [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_inv_2] stray_inv]
[$stray findITerm A] connect $tie_net
expect_stop "inverter on a tie" {drives the buffer stray_inv} {check_tie_nets 8}

if {$failures} {
  error "$failures stage checks did not behave as expected"
}
puts "STAGE CHECKS SELFTEST PASS"
