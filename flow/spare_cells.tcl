set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# macros with their halos, and the line buffers along the north edge
set keep_clear {}
set line_buffers {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set halo [$inst getHalo]
  set margins {0 0 0 0}
  if {$halo ne "NULL"} {
    set margins [list [$halo xMin] [$halo yMin] [$halo xMax] [$halo yMax]]
  }
  set blocked [list [expr {[$box xMin] - [lindex $margins 0]}] [expr {[$box yMin] - [lindex $margins 1]}] \
    [expr {[$box xMax] + [lindex $margins 2]}] [expr {[$box yMax] + [lindex $margins 3]}]]
  lappend keep_clear $blocked
  if {[$box yMax] == [$core yMax]} {
    lappend line_buffers $blocked
  }
}
if {[llength $line_buffers] < 2} {
  error "spare cells: [llength $line_buffers] macros on the north edge, two rows of line buffers expected"
}
set line_buffers [lsort -integer -index 0 $line_buffers]

# the band ends at the highest row below the line buffers' halos
set lowest [tcl::mathfunc::min {*}[lmap box $line_buffers { lindex $box 1 }]]
set band_top [$core yMin]
set row_orients [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict set row_orients [$box yMin] [$row getOrient]
  if {[$box yMax] <= $lowest && [$box yMax] > $band_top} {
    set band_top [$box yMax]
  }
}

# the widest opening between line buffers is the gap, the others are channels
set openings {}
foreach left [lrange $line_buffers 0 end-1] right [lrange $line_buffers 1 end] {
  if {[lindex $right 0] > [lindex $left 2]} {
    lappend openings [list [expr {[lindex $right 0] - [lindex $left 2]}] [lindex $left 2] [lindex $right 0]]
  }
}
if {![llength $openings]} {
  error "spare cells: the line buffers leave no gap"
}
set openings [lsort -integer -decreasing -index 0 $openings]
lassign [lindex $openings 0] gap_width gap_left gap_right
foreach opening [lrange $openings 1 end] {
  lappend keep_clear [list [lindex $opening 1] $band_top [lindex $opening 2] [$core yMax]]
}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    set box [$blockage getBBox]
    lappend keep_clear [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

# hot area behind the first decoder pixel-output pins
lassign $spare_hot_area first_pin last_pin hot_bottom hot_top
set hot_edges {}
foreach name [list $first_pin $last_pin] {
  set pin [$block findBTerm $name]
  if {$pin eq "NULL"} {
    error "spare cells: no pin $name for the hot area"
  }
  set box [$pin getBBox]
  lappend hot_edges [expr {([$box xMin] + [$box xMax]) / 2}]
}
lappend keep_clear [list [tcl::mathfunc::min {*}$hot_edges] [um $hot_bottom] [tcl::mathfunc::max {*}$hot_edges] [um $hot_top]]

set regions [dict create \
  band [list [$core xMin] [$core yMin] [$core xMax] $band_top] \
  gap [list $gap_left $band_top $gap_right [$core yMax]]]
dict for {region box} $regions {
  puts [format "spare cells: %s from (%.3f, %.3f) to (%.3f, %.3f) um" $region {*}[lmap value $box { expr {$value / double($dbu)} }]]
}

# island floor plan: two rows of cells, the flip-flop, XOR and ties below, the small gates above
set island_rows {{flop xor2 buf tiehi tielo} {nand2 nor2 inv aoi22 oai22}}
set masters [dict create]
set counts [dict create]
foreach {kind cell count} $spare_cells {
  set master [[ord::get_db] findMaster ${cell}_ASAP7_75t_$spare_flavour]
  if {$master eq "NULL"} {
    error "spare cells: no master ${cell}_ASAP7_75t_$spare_flavour"
  }
  dict set masters $kind $master
  dict set counts $kind $count
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set island_width 0
foreach kinds $island_rows {
  set width 0
  foreach kind $kinds {
    incr width [expr {[dict get $counts $kind] * [[dict get $masters $kind] getWidth]}]
  }
  set island_width [expr {max($island_width, $width)}]
}
set island_height [expr {[llength $island_rows] * $row_height}]
set margin [expr {2 * $row_height}]

proc clear_of {box areas} {
  foreach area $areas {
    if {[lindex $box 0] < [lindex $area 2] && [lindex $area 0] < [lindex $box 2]
        && [lindex $box 1] < [lindex $area 3] && [lindex $area 1] < [lindex $box 3]} {
      return 0
    }
  }
  return 1
}

proc inside {box region} {
  expr {[lindex $box 0] >= [lindex $region 0] && [lindex $box 1] >= [lindex $region 1]
        && [lindex $box 2] <= [lindex $region 2] && [lindex $box 3] <= [lindex $region 3]}
}

# A site whose island would touch an area kept clear moves along its row, by the least distance that
# clears it and at most a quarter of the pitch, so that the grid keeps its spacing.
proc island_left {centre_x bottom region} {
  set candidates [list [list 0 [expr {$centre_x - $::island_width / 2}]]]
  foreach area $::keep_clear {
    foreach left [list [expr {[lindex $area 2] + $::margin}] [expr {[lindex $area 0] - $::margin - $::island_width}]] {
      lappend candidates [list [expr {abs($left + $::island_width / 2 - $centre_x)}] $left]
    }
  }
  set reach [expr {[um [lindex $::spare_pitch 0]] / 4}]
  foreach candidate [lsort -real -index 0 $candidates] {
    set left [expr {int(round([lindex $candidate 1] / double($::site_width))) * $::site_width}]
    if {abs($left + $::island_width / 2 - $centre_x) > $reach} continue
    set island [list $left $bottom [expr {$left + $::island_width}] [expr {$bottom + $::island_height}]]
    set box [list [expr {$left - $::margin}] [expr {$bottom - $::margin}] \
      [expr {$left + $::island_width + $::margin}] [expr {$bottom + $::island_height + $::margin}]]
    if {[inside $island $region] && [clear_of $box $::keep_clear]} {
      return $left
    }
  }
  return {}
}

# scan flip-flops with their scan enable nets, for the nearest one's
set scan_enables {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm SE] getNet]
  if {$net eq "NULL"} continue
  lassign [$inst getLocation] x y
  lappend scan_enables [list $x $y $net]
}

proc nearest_scan_enable {x y} {
  set best {}
  set distance {}
  foreach item $::scan_enables {
    lassign $item flop_x flop_y net
    set span [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
    if {$distance eq "" || $span < $distance} {
      set distance $span
      set best $net
    }
  }
  return $best
}

proc connect_net {inst pin net} {
  set term [$inst findITerm $pin]
  if {$term eq "NULL"} {
    error "spare cells: [$inst getName] has no pin $pin"
  }
  $term connect $net
}

# islands: the inputs of the NOR2 and OAI22 on the high tie, the other inputs and D on the low tie
set high_kinds {nor2 oai22}
set islands 0
set spares {}
set dropped {}
dict for {region box} $regions {
  lassign $box left bottom right top
  set columns [expr {max(1, round(($right - $left) / double([um [lindex $spare_pitch 0]])))}]
  set rows [expr {max(1, round(($top - $bottom) / double([um [lindex $spare_pitch 1]])))}]
  set clock_net [[$block findBTerm [dict get $spare_clocks $region]] getNet]
  for {set row 0} {$row < $rows} {incr row} {
    set centre_y [expr {$bottom + ($row + 0.5) * ($top - $bottom) / $rows}]
    set island_bottom [expr {$bottom + int(round(($centre_y - $island_height / 2 - $bottom) / double($row_height))) * $row_height}]
    for {set column 0} {$column < $columns} {incr column} {
      set centre_x [expr {$left + ($column + 0.5) * ($right - $left) / $columns}]
      set island_x [island_left $centre_x $island_bottom $box]
      if {$island_x eq ""} {
        lappend dropped "${region}_${row}_$column"
        continue
      }
      set prefix spare_${region}_${row}_$column

      set high [odb::dbNet_create $block ${prefix}_high]
      set low [odb::dbNet_create $block ${prefix}_low]
      set y $island_bottom
      foreach kinds $island_rows {
        set x $island_x
        foreach kind $kinds {
          set master [dict get $masters $kind]
          for {set index 0} {$index < [dict get $counts $kind]} {incr index} {
            set inst [odb::dbInst_create $block $master ${prefix}_${kind}_$index]
            $inst setOrient [dict get $row_orients $y]
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
            lappend spares $inst
            incr x [$master getWidth]
            switch -- $kind {
              tiehi {
                connect_net $inst H $high
                $inst setDoNotTouch 1
              }
              tielo {
                connect_net $inst L $low
                $inst setDoNotTouch 1
              }
              flop {
                connect_net $inst CLK $clock_net
                connect_net $inst D $low
                connect_net $inst SE [nearest_scan_enable $island_x $island_bottom]
                set scan [odb::dbNet_create $block [$inst getName]_scan]
                connect_net $inst QN $scan
                connect_net $inst SI $scan
              }
              default {
                set tie [expr {$kind in $high_kinds ? $high : $low}]
                foreach term [$inst getITerms] {
                  if {[$term isInputSignal]} {
                    $term connect $tie
                  }
                }
                $inst setDoNotTouch 1
              }
            }
          }
        }
        incr y $row_height
      }
      $high setDoNotTouch 1
      $low setDoNotTouch 1
      incr islands
    }
  }
}
global_connect
puts [format "spare cells: %d islands, %d cells, %.3f x %.3f um each%s" $islands [llength $spares] \
  [expr {$island_width / double($dbu)}] [expr {$island_height / double($dbu)}] \
  [expr {[llength $dropped] ? ", no room at [join $dropped {, }]" : ""}]]
