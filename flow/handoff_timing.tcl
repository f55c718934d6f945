source [file join [file dirname [info script]] settings.tcl]

set handoff_dir $::env(HANDOFF_DIR)
set log_dir $handoff_dir/logs
file mkdir $log_dir

# A warning while constraints or parasitics are read means a line that was dropped or an object that the
# layout lacks, such as a net of an older extraction.
proc read_checked {log args} {
  utl::teeStringBegin
  {*}$args
  set output [utl::teeStringEnd]
  set channel [open $log w]
  puts -nonewline $channel $output
  close $channel
  set warnings [regexp -all -line -inline {^\[(?:WARNING|ERROR) .*$} $output]
  if {[llength $warnings]} {
    error "handoff: [llength $warnings] warnings from $args:\n[join [lrange $warnings 0 9] \n]"
  }
}

# A timing model takes one corner a session, because with several loaded every model gets the slow
# corner's clock to output. The constraints take all three, so that the port budgets refer to the
# register nearest the mean clock arrival over the corners.
if {[info exists ::env(HANDOFF_CORNER)]} {
  set corners [list $::env(HANDOFF_CORNER)]
  set mode func
  set view $::env(HANDOFF_CORNER)
} else {
  set corners {SS TT FF}
  set mode $::env(HANDOFF_MODE)
  set view $mode
}

# libraries by corner
set corner_libs [dict create SS $slow_libs FF $fast_libs TT {}]
foreach vt {RVT LVT SLVT} {
  dict lappend corner_libs TT {*}[glob $lib_dir/asap7sc7p5t_*_${vt}_TT_nldm_2\[12\]*.lib*]
}
define_corners {*}$corners
foreach lef [list $tech_lef {*}$cell_lefs {*}$macro_lefs] { read_lef $lef }
foreach corner $corners {
  foreach lib [list {*}[dict get $corner_libs $corner] {*}$macro_libs] { read_liberty -corner $corner $lib }
}
set final_stage [expr {[info exists ::env(HANDOFF_STAGE)] ? $::env(HANDOFF_STAGE) : "10_final"}]
read_db $results_dir/$final_stage.odb
source $platform_dir/setRC.tcl

# constraints of the configuration, from the settings (a speed grade names its own func constraints)
set sdc_file [expr {$mode eq "func" ? $sdc_file : $shift_sdc_file}]
set channel [open $sdc_file]
set constraints [read $channel]
close $channel

# The model counts a driving cell on the clock port into every arc, so it is written from constraints
# without the input drivers. The top times its own drivers against the model's input pins.
if {[info exists ::env(HANDOFF_CORNER)]} {
  if {![regsub -all -line {^[ \t]*set_driving_cell[ \t].*$} $constraints {} constraints]} {
    error "handoff: $sdc_file sets no driving cell, so the model's constraints are not the ones expected"
  }
  set sdc_file $log_dir/${design}_${view}.sdc
  set channel [open $sdc_file w]
  puts -nonewline $channel $constraints
  close $channel
}

# The fast RVT library lacks some arcs of the XOR cells, which the timer reports as it builds its graph,
# so the graph is built before the constraints are read and their warnings are counted.
sta::worst_slack -max
set ::clock_tree_built 1
read_checked $log_dir/${view}_sdc.log read_sdc $sdc_file
set_propagated_clock [all_clocks]
read_checked $log_dir/${view}_spef.log read_spef $results_dir/$final_stage.spef
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Timing model, or constraints for integration. In the constraints each port budget's reference register
# is written out, so that the file stands without the sign-off procedure that finds it in the flow.
if {[info exists ::env(HANDOFF_CORNER)]} {
  write_timing_model -library_name ${design}_$view -cell_name $design $handoff_dir/${design}_$view.lib
} else {
  set arrival_source {^[ \t]*source[ \t]+\S*/sdc\.tcl[ \t]*$}
  set note "# Port budgets refer to the register nearest the mean clock arrival of the final layout at SS, TT and FF."
  if {![regsub -all -line $arrival_source $constraints $note constraints]} {
    error "handoff: $sdc_file does not source the clock arrival procedures"
  }
  set arrival {^[ \t]*set[ \t]+(\w+)[ \t]+\[at_mean_arrival[ \t]+(\w+)\][ \t]*$}
  foreach {line name clock} [regexp -all -line -inline $arrival $constraints] {
    set options [at_mean_arrival $clock]
    if {![dict exists $options -reference_pin]} {
      error "handoff: no register of $clock gives a clock arrival"
    }
    set pin [get_full_name [dict get $options -reference_pin]]
    set resolved "set $name \[list -clock $clock -reference_pin \[get_pins {$pin}\]\]"
    set constraints [string map [list $line $resolved] $constraints]
  }
  if {[string match *at_mean_arrival* $constraints]} {
    error "handoff: $sdc_file calls at_mean_arrival where it was not resolved"
  }
  set channel [open $handoff_dir/${design}_$mode.sdc w]
  puts -nonewline $channel $constraints
  close $channel
}
