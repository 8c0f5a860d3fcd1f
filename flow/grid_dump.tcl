source flow/part_settings.tcl
source flow/common.tcl

# Writes a routed partition's supply grid and cells as a script of calls that
# flow/flat_grid.tcl replays into the top once for each copy: the block vias
# of the supply wires, every placed cell, and every shape and via of VDD and
# VSS, in the partition's own coordinates (database units).
read_kit typ_1p20V_25C $srams
read_db $::env(ODB)

set block [ord::get_db_block]
set out [open $::env(OUT) w]
set die [$block getDieArea]
puts $out "flat_die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
set counts {vias 0 cells 0 shapes 0 cuts 0}

foreach via [$block getVias] {
  set name [$via getName]
  if {[$via hasParams]} {
    set p [$via getViaParams]
    set params [list \
      [[$p getBottomLayer] getName] [[$p getCutLayer] getName] [[$p getTopLayer] getName] \
      [$p getXCutSize] [$p getYCutSize] [$p getXCutSpacing] [$p getYCutSpacing] \
      [$p getXBottomEnclosure] [$p getYBottomEnclosure] [$p getXTopEnclosure] [$p getYTopEnclosure] \
      [$p getNumCutRows] [$p getNumCutCols] [$p getXOrigin] [$p getYOrigin] \
      [$p getXTopOffset] [$p getYTopOffset] [$p getXBottomOffset] [$p getYBottomOffset]]
    puts $out [list flat_via_params $name $params]
  } else {
    set boxes {}
    foreach box [$via getBoxes] {
      lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    puts $out [list flat_via_boxes $name $boxes]
  }
  dict incr counts vias
}

foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    error "grid dump: [$inst getName] is not placed"
  }
  set box [$inst getBBox]
  puts $out [list flat_cell [$inst getName] [[$inst getMaster] getName] [$inst getOrient] \
    [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  dict incr counts cells
}

foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach sbox [$swire getWires] {
      set type [$sbox getWireShapeType]
      if {[$sbox isVia]} {
        set via [$sbox getTechVia]
        set kind tech
        if {$via eq "NULL"} {
          set via [$sbox getBlockVia]
          set kind block
        }
        lassign [$sbox getViaXY] x y
        puts $out [list flat_cut $net_name $kind [$via getName] $x $y $type]
        dict incr counts cuts
      } else {
        puts $out [list flat_shape $net_name [[$sbox getTechLayer] getName] \
          [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax] $type]
        dict incr counts shapes
      }
    }
  }
}
close $out
puts "grid dump: $counts"
