source flow/part_settings.tcl
source flow/common.tcl

set_thread_count $threads
read_kit slow_1p08V_125C $srams
read_db $::env(BUILD)/scan_swap.odb
connect_supplies

# The grid is built in two passes. pdngen counts rails as unconnected
# wherever a Metal5 strap of the same grid lies between them and TopMetal1,
# so the rails and TopMetal1 come first, and Metal5 joins them as a second
# grid over the existing wires.

# rails and topmetal1
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer -starts_with POWER
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins

# The pair under the tap lands on the chip's two 30 um landings. Next to it
# the straps are wider and denser, so that the current turns south before it
# has to spread sideways on Metal5.
set tap_x [expr {$part_width / 2}]
set tap_left [expr {$tap_x - $tap_pitch / 2 - $tap_width / 2}]
set tap_right [expr {$tap_x + $tap_pitch / 2 + $tap_width / 2}]
set strap_sets [list [list $tap_left $tap_width $tap_pitch]]
set band_left [expr {$tap_x - $tap_band}]
set band_right [expr {$tap_x + $tap_band}]

set x [expr {$tap_right + $tap_strap_pitch / 2 - $tap_strap_width}]
while {$x + $tap_strap_pitch <= $band_right} {
  lappend strap_sets [list $x $tap_strap_width [expr {$tap_strap_pitch / 2}]]
  set x [expr {$x + $tap_strap_pitch}]
}
while {$x + $outer_strap_pitch / 2 + 2 * $outer_strap_width <= $part_width - [lindex $core_margins 3]} {
  lappend strap_sets [list $x $outer_strap_width [expr {$outer_strap_pitch / 2}]]
  set x [expr {$x + $outer_strap_pitch}]
}

set x [expr {$tap_left - $tap_strap_pitch}]
while {$x >= $band_left} {
  lappend strap_sets [list $x $tap_strap_width [expr {$tap_strap_pitch / 2}]]
  set x [expr {$x - $tap_strap_pitch}]
}
set x [expr {$x + $tap_strap_pitch - $outer_strap_pitch}]
while {$x >= [lindex $core_margins 2]} {
  lappend strap_sets [list $x $outer_strap_width [expr {$outer_strap_pitch / 2}]]
  set x [expr {$x - $outer_strap_pitch}]
}

# An offset counts from the core, which stands back from the outline, to
# the middle of the first strap.
lassign $core_margins core_bottom core_top core_left
foreach set $strap_sets {
  lassign $set x width step
  add_pdn_stripe -grid core -layer TopMetal1 -width $width -spacing [expr {$step - $width}] \
    -pitch [expr {2 * $step}] -offset [expr {$x + $width / 2 - $core_left}] -number_of_straps 1 -extend_to_boundary
}
puts "topmetal1: [llength $strap_sets] strap pairs, tap pair at [lindex $strap_sets 0 0] um"
# A via stack as wide as the strap would close Metal2 to Metal4 under every
# wide strap, so the stacks from the rails are kept narrow.
add_pdn_connect -grid core -layers {Metal1 TopMetal1} -max_columns $rail_via_columns
pdngen

# metal5 and srams
# Each Metal5 strap lies midway between two rails, clear of the via stacks
# from the rails, so that it meets every TopMetal1 strap of its net with a
# via of its own. The straps are denser in the band along the north edge,
# where the current from the tap spreads sideways.
pdngen -reset
define_pdn_grid -existing
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name spread -voltage_domains CORE -starts_with POWER
set row_height 3.78
set core_height [expr {$part_height - $core_bottom - $core_top}]
set first_strap [expr {1.5 * $row_height}]
set near_bottom [expr {$core_height - $metal5_near_depth}]
set far_count [expr {int(($near_bottom - $first_strap) / $metal5_pitch)}]
set near_first [expr {$first_strap + $far_count * $metal5_pitch}]
set near_count [expr {int(($core_height - $near_first) / $metal5_near_pitch)}]
add_pdn_stripe -grid spread -layer Metal5 -width $metal5_width \
  -spacing [expr {$metal5_pitch / 2 - $metal5_width}] -pitch $metal5_pitch \
  -offset $first_strap -number_of_straps [expr {2 * $far_count}]
add_pdn_stripe -grid spread -layer Metal5 -width $metal5_near_width \
  -spacing [expr {$metal5_near_pitch / 2 - $metal5_near_width}] -pitch $metal5_near_pitch \
  -offset $near_first -number_of_straps [expr {2 * $near_count}]
add_pdn_connect -grid spread -layers {Metal5 TopMetal1}

# Over the SRAMs, where no rail lies below, the Metal5 straps are wide and
# carry the SRAMs' current, most of the partition's, west from the tap.
define_pdn_grid -name sram -macro -cells $srams -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width $sram_strap_width \
  -spacing [expr {$sram_strap_pitch / 2 - $sram_strap_width}] -pitch $sram_strap_pitch -offset $sram_strap_width
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
pdngen

write_db $::env(BUILD)/pdn.odb
