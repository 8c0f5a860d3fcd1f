source $::env(SETTINGS)
source flow/common.tcl

# Static drop of the level at the typical corner, fed at the chip's
# taps alone. The activity is an assumption until the workload gives its own.
set_thread_count $threads
read_kit typ_1p20V_25C $srams
if {[info exists partition]} {
  read_liberty $::env(PART_VIEWS)/${partition}_typ.lib
}
if {[info exists ::env(DEF)]} {
  read_def $::env(DEF)
} else {
  read_db $::env(BUILD)/place.odb
}
read_sdc $::env(SDC)

# The grid's resistance must be the technology LEF's, as sign-off takes it.
# Once set_layer_rc has given a layer a resistance, the drop analysis takes
# that, meant for a signal wire, in place of the LEF's sheet resistance. Only
# the platform's wire values are taken, for the switching power.
set file [open $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl]
foreach line [split [read $file] "\n"] {
  if {[string match set_wire_rc* $line]} {
    eval $line
  }
}
close $file
estimate_parasitics -placement
set_power_activity -input -activity $drop_activity
set_power_activity -global -activity $drop_activity

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set die [$block getDieArea]
set top [expr {[$die yMax] / double($dbu)}]
set centre_x [expr {[$die xMax] / 2.0 / $dbu}]
set volts {VDD 1.2 VSS 0.0}

# taps
# A partition has one tap at the middle of its north edge. The top has one
# over the middle of each partition's outer edge, found on the partition's
# own tap straps, and one at the die centre.
foreach net {VDD VSS} {
  set side [expr {$net eq "VDD" ? -1 : 1}]
  set taps {}
  if {![info exists partition]} {
    lappend taps [list [expr {$centre_x + $side * $tap_pitch / 2}] $top]
  } else {
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] ne $partition} {
        continue
      }
      set edge [expr {[[$inst getBBox] yMax] > [$die yMax] / 2 ? $top : 0.0}]
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getName] ne $net} {
          continue
        }
        foreach shape [$iterm getGeometries] {
          lassign $shape layer rect
          if {abs([$rect dx] - $tap_width * $dbu) < 1} {
            lappend taps [list [expr {([$rect xMin] + [$rect xMax]) / 2.0 / $dbu}] $edge]
            break
          }
        }
      }
    }
    lappend taps [list [expr {$centre_x + $side * $tap_pitch / 2}] [expr {$top / 2}]]
  }
  set sources $::env(BUILD)/reports/$net.taps
  set file [open $sources w]
  foreach tap $taps {
    puts $file "[lindex $tap 0], [lindex $tap 1], $tap_width, [dict get $volts $net]"
  }
  close $file
  puts "$net taps: $taps"
  analyze_power_grid -net $net -vsrc $sources -voltage_file $::env(BUILD)/reports/$net.voltage.csv \
    -enable_em -em_outfile $::env(BUILD)/reports/$net.current.csv
}
report_power > $::env(BUILD)/reports/power.txt
