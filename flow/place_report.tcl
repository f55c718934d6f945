set report [open $results_dir/5_place.rpt w]

# timing at the slow corner
puts $report [format "setup wns %.1f ps, tns %.1f ps" [sta::worst_slack -max] [sta::total_negative_slack -max]]
puts $report [format "hold wns %.1f ps (ideal clocks)" [sta::worst_slack -min]]
foreach {loop pattern} $loop_registers {
  set pins [get_pins -quiet -of_objects [get_cells -quiet $pattern] -filter "direction == input"]
  if {![llength $pins]} {
    error "report: no registers for the $loop loop ($pattern)"
  }
  set path [lindex [find_timing_paths -to $pins -path_delay max] 0]
  puts $report [format "%s loop slack %.1f ps, to %s" $loop [sta::time_sta_ui [$path slack]] [get_full_name [$path pin]]]
}

# threshold voltage mix, over logic cells without taps
set block [ord::get_db_block]
set logic_cells 0
set slvt_cells 0
set cell_area 0.0
set macro_area 0.0
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[string match TAPCELL* [$master getName]]} continue
  incr logic_cells
  if {[string match *_SL [$master getName]]} {
    incr slvt_cells
  }
}
puts $report [format "slvt %d of %d cells, %.1f%%" $slvt_cells $logic_cells [expr {100.0 * $slvt_cells / $logic_cells}]]

# utilization, cells with taps and macros over the core
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
puts $report [format "utilization %.1f%% (cells %.1f um2, macros %.1f um2, core %.1f um2)" \
  [expr {100.0 * ($cell_area + $macro_area) / $core_area}] $cell_area $macro_area $core_area]

close $report
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $results_dir/5_place_paths.rpt
