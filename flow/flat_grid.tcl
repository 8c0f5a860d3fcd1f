source flow/top_settings.tcl
source flow/common.tcl
# the partition's settings, read apart so that they change none of the top's
set reader [interp create]
$reader eval {source flow/part_settings.tcl}
set part_srams [$reader eval {set srams}]
interp delete $reader

# The supply grid of the whole chip in one piece: the routed top with each
# partition's own grid and cells put in place of its abstract, every cell
# drawing the power that the sign-off's power report of the workload gives
# it, fed at the chip's taps. The top's abstract analysis cannot show how the
# partitions' current shares the taps, since an abstract joins its straps
# nowhere. Writes each rail's network (with its sources and loads) for
# scripts/tap_currents.py, and the drop that OpenROAD solves on it.
set_thread_count $threads
read_kit typ_1p20V_25C [lsort -unique [concat $srams $part_srams]]
read_liberty $::env(PART_VIEWS)/${partition}_typ.lib
read_db $::env(TOP_ODB)
set_grid_resistance

set db [ord::get_db]
set block [ord::get_db_block]
set tech [ord::get_db_tech]
# The top's database holds only the views that the top uses.
foreach macro $part_srams {
  if {[$db findMaster $macro] eq "NULL"} {
    read_lef [kit_file lef $macro.lef]
  }
  if {[$db findMaster $macro] eq "NULL"} {
    error "flat grid: the partition's SRAM $macro has no view"
  }
}

set top_powers [read_powers $::env(TOP_POWER)]
set part_powers [read_powers $::env(PART_POWER)]

# the partitions, taken out
set copies {}
foreach inst [instances_of $partition] {
  set box [$inst getBBox]
  set flips [dict get {R0 {0 0} MY {1 0} MX {0 1} R180 {1 1}} [$inst getOrient]]
  lappend copies [list [$inst getName] {*}$flips [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  odb::dbInst_destroy $inst
}
if {[llength $copies] != 4} {
  error "flat grid: [llength $copies] partitions found, 4 expected"
}

# replay of the partition's dump (flow/grid_dump.tcl) for one copy
set flip_of {R0 {0 0} MY {1 0} MX {0 1} R180 {1 1}}
set orient_of {{0 0} R0 {1 0} MY {0 1} MX {1 1} R180}
foreach net_name {VDD VSS} {
  set swire($net_name) [odb::dbSWire_create [$block findNet $net_name] ROUTED]
}

proc flat_x {x} {
  expr {$::copy_fx ? $::copy_x0 + $::part_w - $x : $::copy_x0 + $x}
}
proc flat_y {y} {
  expr {$::copy_fy ? $::copy_y0 + $::part_h - $y : $::copy_y0 + $y}
}
proc flat_rect {x1 y1 x2 y2} {
  set a [flat_x $x1]
  set b [flat_x $x2]
  set c [flat_y $y1]
  set d [flat_y $y2]
  list [expr {min($a, $b)}] [expr {min($c, $d)}] [expr {max($a, $b)}] [expr {max($c, $d)}]
}
proc flat_die {x1 y1 x2 y2} {
  if {$x1 != 0 || $y1 != 0} {
    error "flat grid: the partition's die does not start at the origin"
  }
  set ::part_w $x2
  set ::part_h $y2
  if {$::copy_x1 - $::copy_x0 != $x2 || $::copy_y1 - $::copy_y0 != $y2} {
    error "flat grid: $::copy_name is not the size of the partition's die"
  }
}
proc flat_via_params {name params} {
  if {[$::block findVia p_$name] ne "NULL"} {
    return
  }
  lassign $params bottom cut top xcut ycut xspace yspace xbot ybot xtop ytop rows cols \
    xorigin yorigin xtopoff ytopoff xbotoff ybotoff
  if {$xorigin || $yorigin || $xtopoff || $ytopoff || $xbotoff || $ybotoff} {
    error "flat grid: via $name has an offset, which a flipped copy would need mirrored"
  }
  set p [odb::new_dbViaParams]
  $p setBottomLayer [$::tech findLayer $bottom]
  $p setCutLayer [$::tech findLayer $cut]
  $p setTopLayer [$::tech findLayer $top]
  $p setXCutSize $xcut
  $p setYCutSize $ycut
  $p setXCutSpacing $xspace
  $p setYCutSpacing $yspace
  $p setXBottomEnclosure $xbot
  $p setYBottomEnclosure $ybot
  $p setXTopEnclosure $xtop
  $p setYTopEnclosure $ytop
  $p setNumCutRows $rows
  $p setNumCutCols $cols
  set via [odb::dbVia_create $::block p_$name]
  $via setViaParams $p
}
proc flat_via_boxes {name boxes} {
  error "flat grid: via $name has no parameters"
}
proc flat_cell {name master orient x1 y1 x2 y2} {
  set m [$::db findMaster $master]
  if {$m eq "NULL"} {
    error "flat grid: no view of $master"
  }
  if {![dict exists $::flip_of $orient]} {
    error "flat grid: $name stands in $orient, which the flat copy does not turn"
  }
  lassign [dict get $::flip_of $orient] fx fy
  set flat_name ${::copy_name}_$name
  set inst [odb::dbInst_create $::block $m $flat_name]
  $inst setOrient [dict get $::orient_of [list [expr {$fx ^ $::copy_fx}] [expr {$fy ^ $::copy_fy}]]]
  lassign [flat_rect $x1 $y1 $x2 $y2] llx lly
  $inst setLocation $llx $lly
  $inst setPlacementStatus FIRM
  # The report names instances without the database's escapes.
  set key [string map {\\ ""} $name]
  if {![dict exists $::part_powers $key]} {
    error "flat grid: the partition's power report has no $key"
  }
  set_pdnsim_inst_power -inst $flat_name -power [dict get $::part_powers $key]
  dict set ::flat_names $flat_name 1
  incr ::flat_cells
}
proc flat_shape {net layer x1 y1 x2 y2 type} {
  odb::dbSBox_create $::swire($net) [$::tech findLayer $layer] {*}[flat_rect $x1 $y1 $x2 $y2] $type
  incr ::flat_shapes
}
proc flat_cut {net kind name x y type} {
  if {$kind eq "tech"} {
    set via [$::tech findVia $name]
  } else {
    set via [$::block findVia p_$name]
  }
  if {$via eq "NULL"} {
    error "flat grid: no via $name"
  }
  odb::dbSBox_create $::swire($net) $via [flat_x $x] [flat_y $y] $type
  incr ::flat_shapes
}

set flat_cells 0
set flat_shapes 0
set flat_names {}
foreach copy $copies {
  lassign $copy ::copy_name ::copy_fx ::copy_fy ::copy_x0 ::copy_y0 ::copy_x1 ::copy_y1
  source $::env(PART_GRID)
}
connect_supplies
puts "flat grid: [llength $copies] partitions put in, $flat_cells cells and $flat_shapes supply shapes"

# the top's own cells
set unlisted 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $flat_names $name]} {
    continue
  }
  set key [string map {\\ ""} $name]
  if {![dict exists $top_powers $key]} {
    incr unlisted
    continue
  }
  set_pdnsim_inst_power -inst $name -power [dict get $top_powers $key]
}
if {$unlisted} {
  error "flat grid: $unlisted of the top's cells have no power in the report"
}

# the taps, as the sign-off takes them, and each rail's network
foreach net_name {VDD VSS} {
  set vsrc $::env(OUT)/$net_name.vsrc
  analyze_power_grid -net $net_name -vsrc $vsrc -voltage_file $::env(OUT)/$net_name.voltage.csv
  write_pg_spice -net $net_name -vsrc $vsrc $::env(OUT)/$net_name.sp
}
