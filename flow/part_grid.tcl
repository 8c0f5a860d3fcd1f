source flow/part_settings.tcl
source flow/common.tcl

# The partition's grid alone, fed at the points of its sign-off
# configuration, with the same model as flow/flat_grid.tcl: the technology
# LEF's resistances and every cell drawing the power of the sign-off's
# workload report. Its drop is set beside the sign-off's own for the same
# layout, once as it stands and once with the rails tied under the cells'
# supply pins, as the sign-off's analysis ties them (scripts/tap_currents.py).
set_thread_count 4
read_kit typ_1p20V_25C $srams
read_db $::env(ODB)
set_grid_resistance

set powers [read_powers $::env(PART_POWER)]
set unlisted 0
foreach inst [[ord::get_db_block] getInsts] {
  set key [string map {\\ ""} [$inst getName]]
  if {![dict exists $powers $key]} {
    incr unlisted
    continue
  }
  set_pdnsim_inst_power -inst [$inst getName] -power [dict get $powers $key]
}
if {$unlisted} {
  error "partition grid: $unlisted cells have no power in the report"
}
foreach net_name {VDD VSS} {
  set vsrc $::env(OUT)/$net_name.vsrc
  analyze_power_grid -net $net_name -vsrc $vsrc -voltage_file $::env(OUT)/$net_name.voltage.csv
  write_pg_spice -net $net_name -vsrc $vsrc $::env(OUT)/$net_name.sp
}

# the cells' supply pins on Metal1
set metal1 [[ord::get_db_tech] findLayer Metal1]
set out [open $::env(OUT)/pins.txt w]
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach shape [$iterm getGeometries] {
      lassign $shape layer rect
      if {$layer eq $metal1} {
        puts $out "[$net getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]"
      }
    }
  }
}
close $out
