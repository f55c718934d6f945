# Worst setup paths of the ECO revision's function by class, at the slow corner: the allocators' scale
# division, the budget loops, the parser's loops, the packer's merge levels, paths from SRAM read data, and
# port paths.
# PATH_STAGE names the stage; before the tree (up to 6_stitch) clocks are ideal and wires are estimated from
# placement, after it clocks are propagated, and the final stage reads its extraction.
# Writes $results_dir/<stage>_classes.rpt with one line a class and the worst path of each below.
source [file join [file dirname [info script]] corners.tcl]

set stage $::env(PATH_STAGE)
set tree_built [expr {[regexp {^([0-9]+)_} $stage -> number] && $number >= 7}]
if {$tree_built} {
  load_corners $stage 1
  if {[file exists $results_dir/$stage.spef]} {
    read_spef -corner slow $results_dir/$stage.spef
  } elseif {[string match *route* $stage]} {
    estimate_parasitics -global_routing
  } else {
    estimate_parasitics -placement
  }
} else {
  load_stage $stage
  source $platform_dir/setRC.tcl
  estimate_parasitics -placement
}

proc register_pins {pattern} {
  get_pins -quiet -of_objects [get_cells -quiet $pattern] -filter "direction == input"
}

proc macro_outputs {} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend pins {*}[get_pins -quiet -filter "direction == output" [$inst getName]/*]
    }
  }
  return $pins
}

# class, and the find_timing_paths arguments that select it
set classes [list \
  "division, encoder (division_phase_q to partial_q)" [list -to [register_pins u_enc.u_allocator.partial_q*]] \
  "division, decoder (division_phase_q to partial_q)" [list -to [register_pins u_dec.u_allocator.partial_q*]] \
  "other allocator registers, encoder" [list -to [register_pins u_enc.u_allocator.*]] \
  "other allocator registers, decoder" [list -to [register_pins u_dec.u_allocator.*]] \
  "encoder budget loop (carry_q)" [list -to [register_pins u_enc.u_budget.carry_q*]] \
  "decoder budget loop (parser carry)" [list -to [register_pins u_dec.u_parser.carry*]] \
  "parser pointer loop (offset)" [list -to [register_pins u_dec.u_parser.offset*]] \
  "parser, other registers" [list -to [register_pins u_dec.u_parser.*]] \
  "packer merge levels (pairs, quads, section)" [list -to [register_pins u_enc.u_packer.*]] \
  "packer words" [list -to [register_pins u_enc.u_words.*]] \
  "from SRAM read data" [list -from [macro_outputs]] \
  "from input ports" [list -from [all_inputs]] \
  "to output ports" [list -to [all_outputs]] \
  "whole design" {} \
]

set report [open $results_dir/${stage}_classes.rpt w]
puts $report "# $stage: worst setup slack by class at the slow corner, [expr {$tree_built ? "propagated clocks" : "ideal clocks"}]"
set worst_paths {}
foreach {name selection} $classes {
  if {[llength $selection] && ![llength [lindex $selection 1]]} {
    error "path classes: no pins for $name"
  }
  set paths [find_timing_paths {*}$selection -path_delay max -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
  if {![llength $paths]} {
    error "path classes: no timed path for $name"
  }
  set path [lindex $paths 0]
  set slack [sta::time_sta_ui [$path slack]]
  set start [get_full_name [$path startpoint]]
  set end [get_full_name [$path pin]]
  puts $report [format "%-52s %8.1f ps  %s -> %s" $name $slack $start $end]
  lappend worst_paths $name $end
}
close $report
set paths_file $results_dir/${stage}_classes_paths.rpt
close [open $paths_file w]
foreach {name end} $worst_paths {
  set target [expr {[llength [get_ports -quiet $end]] ? [get_ports $end] : [get_pins $end]}]
  set channel [open $paths_file a]
  puts $channel "## $name"
  close $channel
  report_checks -path_delay max -to $target -digits 1 -fields {fanout} >> $paths_file
}
