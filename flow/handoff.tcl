source [file join [file dirname [info script]] settings.tcl]

set handoff_dir $::env(HANDOFF_DIR)
set final_stage [expr {[info exists ::env(HANDOFF_STAGE)] ? $::env(HANDOFF_STAGE) : "10_final"}]
read_db $results_dir/$final_stage.odb
set block [ord::get_db_block]
set die [$block getDieArea]
set units [$block getDbUnitsPerMicron]
set digits [expr {int(ceil(log10($units)))}]

# netlist without the tap, decap and filler cells, which have no function and no timing view
write_verilog -remove_cells [list $tap_master {*}$fill_cells] $handoff_dir/$design.v

# abstract
set covered_lef $handoff_dir/${design}_covered.lef
write_abstract_lef -bloat_occupied_layers $covered_lef

# The abstract's obstructions cover the whole outline on every layer in use, pins and grid included, so
# the pins can't be reached at the top. They are written again from the layout: M1 to M7 are covered but
# for a gap of one pitch round each pin, M8 and M9 keep the grid's own shapes, and M9 gets none where a
# supply pin (the strap itself) lies.
set covered_layers {M1 M2 M3 M4 M5 M6 M7}
set grid_layers {M8 M9}

# pin gaps
set pin_gaps {}
set supply_pins {}
foreach term [$block getBTerms] {
  foreach pin [$term getBPins] {
    foreach box [$pin getBoxes] {
      set layer [$box getTechLayer]
      if {[$term getSigType] in {POWER GROUND}} {
        dict lappend supply_pins [$layer getName] [odb::newSetFromRect [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        continue
      }
      set pitch [$layer getPitch]
      dict lappend pin_gaps [$layer getName] [odb::newSetFromRect \
        [expr {max([$die xMin], [$box xMin] - $pitch)}] [expr {max([$die yMin], [$box yMin] - $pitch)}] \
        [expr {min([$die xMax], [$box xMax] + $pitch)}] [expr {min([$die yMax], [$box yMax] + $pitch)}]]
    }
  }
}

# grid shapes, vias included
set grid_shapes {}
set via_shapes {}
foreach net [$block getNets] {
  if {![$net isSpecial]} continue
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia]} {
        set layer [[$sbox getTechLayer] getName]
        if {$layer in $grid_layers} {
          dict lappend grid_shapes $layer [odb::newSetFromRect [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
        }
        continue
      }
      set via [$sbox getTechVia]
      if {$via eq "NULL"} {
        set via [$sbox getBlockVia]
      }
      set name [$via getName]
      if {![dict exists $via_shapes $name]} {
        dict set via_shapes $name {}
        foreach box [$via getBoxes] {
          set layer [[$box getTechLayer] getName]
          if {$layer in $grid_layers} {
            dict lappend via_shapes $name [list $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
          }
        }
      }
      lassign [$sbox getViaXY] x y
      foreach shape [dict get $via_shapes $name] {
        lassign $shape layer x_min y_min x_max y_max
        dict lappend grid_shapes $layer [odb::newSetFromRect \
          [expr {$x + $x_min}] [expr {$y + $y_min}] [expr {$x + $x_max}] [expr {$y + $y_max}]]
      }
    }
  }
}

# obstructions by layer, in the abstract's order of layers
set channel [open $covered_lef]
set text [read $channel]
close $channel
if {![regexp {\n  OBS\n(.*?)\n  END\n} $text -> covered_obstructions]} {
  error "handoff: $covered_lef has no obstructions"
}
foreach layer $covered_layers {
  if {[string first "LAYER $layer ;" $covered_obstructions] < 0} {
    error "handoff: the abstract has no obstruction on $layer"
  }
}
set die_set [odb::newSetFromRect [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
set obstructions {}
foreach {-> layer} [regexp -all -inline {LAYER (\S+) ;} $covered_obstructions] {
  if {$layer in $covered_layers} {
    set shapes $die_set
    if {[dict exists $pin_gaps $layer]} {
      set shapes [odb::subtractSet $die_set [odb::orSets [dict get $pin_gaps $layer]]]
    }
  } elseif {$layer in $grid_layers} {
    set shapes [odb::orSets [dict get $grid_shapes $layer]]
    if {[dict exists $supply_pins $layer]} {
      set shapes [odb::subtractSet $shapes [odb::orSets [dict get $supply_pins $layer]]]
    }
  } else {
    set shapes $die_set
  }
  set rects [odb::getRectangles $shapes]
  if {![llength $rects]} continue
  lappend obstructions "    LAYER $layer ;"
  foreach rect $rects {
    lappend obstructions [format "     RECT  %.${digits}f %.${digits}f %.${digits}f %.${digits}f ;" \
      [expr {double([$rect xMin]) / $units}] [expr {double([$rect yMin]) / $units}] \
      [expr {double([$rect xMax]) / $units}] [expr {double([$rect yMax]) / $units}]]
  }
}
set text [string map [list $covered_obstructions [join $obstructions \n]] $text]
set channel [open $handoff_dir/$design.lef w]
puts -nonewline $channel $text
close $channel
file delete $covered_lef
