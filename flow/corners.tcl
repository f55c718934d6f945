source [file join [file dirname [info script]] common.tcl]

# options that only the layout tool at hand takes
if {[info exists ::env(LAYOUT_HOOKS)]} {
  source $::env(LAYOUT_HOOKS)
}

# The stages after placement time the slow and the fast corner together. Behind a built tree the port budgets
# count from the registers' mean clock arrival, so the constraints are read once the clocks are propagated.
proc load_corners {stage {tree_built 0}} {
  define_corners slow fast
  foreach lef [list $::tech_lef {*}$::cell_lefs {*}$::macro_lefs] { read_lef $lef }
  foreach lib [list {*}$::slow_libs {*}$::macro_libs] { read_liberty -corner slow $lib }
  foreach lib [list {*}$::fast_libs {*}$::macro_libs] { read_liberty -corner fast $lib }
  read_db $::results_dir/$stage.odb
  source $::platform_dir/setRC.tcl
  set_wire_rc -clock -layer $::clock_wire_layer
  set_routing_layers -signal $::signal_layers -clock $::clock_layers
  set_dont_use $::dont_use_cells
  # The fast RVT library lacks some arcs of the XOR cells, which the timer reports when it builds its graph,
  # so the graph is built before the constraints are read and their warnings are counted.
  sta::worst_slack -max
  set ::clock_tree_built $tree_built
  read_constraints
  if {$tree_built} {
    set_propagated_clock [all_clocks]
  }
}

proc macro_clock_pins {} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach pin $::sram_clock_pins {
      if {[$inst findITerm $pin] ne "NULL"} {
        lappend pins [get_pins [$inst getName]/$pin]
      }
    }
  }
  return $pins
}

# timing summary of a stage at both corners
proc report_stage {stage} {
  set report [open $::results_dir/$stage.rpt w]
  foreach corner {slow fast} {
    foreach {check side} {setup max hold min} {
      puts $report [format "%s %s wns %.1f ps, tns %.1f ps" $corner $check \
        [sta::worst_slack -corner $corner -$side] [sta::total_negative_slack -corner $corner -$side]]
    }
  }
  close $report
}

# insertion delay and skew of each clock's registers, and the spread of the registers on port paths about
# the mean, at both corners
proc clock_arrival {pin clock corner} {
  with_output_to_variable text { report_arrival -scene $corner -digits 3 $pin }
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    error "clock report: no arrival of $clock at [get_full_name $pin]"
  }
  expr {($early + $late) / 2}
}

proc report_clocks {stage} {
  set inputs [lmap port [all_inputs] {
    expr {[get_full_name $port] in {core_clk ring_clk core_rst_n ring_rst_n scan_en test_mode} ? [continue] : $port}
  }]
  set port_registers {}
  foreach pin [get_fanout -from $inputs -endpoints_only] {
    lappend port_registers [get_full_name [get_cells -of_objects $pin]]
  }
  foreach pin [get_fanin -to [all_outputs] -startpoints_only] {
    lappend port_registers [get_full_name [get_cells -of_objects $pin]]
  }
  set port_registers [lsort -unique $port_registers]

  set report [open $::results_dir/${stage}_clocks.rpt w]
  foreach clock {core_clk ring_clk} {
    set registers [all_registers -clock $clock -rise_clock $clock -edge_triggered]
    foreach corner {slow fast} {
      set times {}
      set port_times {}
      foreach register $registers {
        set pin [get_pins -quiet [get_full_name $register]/CLK]
        if {![llength $pin]} continue
        set time [clock_arrival $pin $clock $corner]
        lappend times $time
        if {[get_full_name $register] in $port_registers} {
          lappend port_times $time
        }
      }
      set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
      set port_offset [tcl::mathfunc::max 0 {*}[lmap time $port_times { expr {abs($time - $mean)} }]]
      puts $report [format "%s %s: %d registers, insertion %.1f ps mean, %.1f to %.1f ps, skew %.1f ps, %d port registers within %.1f ps of the mean" \
        $clock $corner [llength $times] $mean [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] \
        [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}] [llength $port_times] $port_offset]
    }
  }
  close $report
  report_clock_skew >> $::results_dir/${stage}_clocks.rpt
}
