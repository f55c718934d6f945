source [file join [file dirname [info script]] corners.tcl]

# Timing of the routed database on its own extraction. Where setup at the slow corner or hold at the fast
# one misses its aim, the stage repairs it on the routed database: the repair sizes and buffers cells on the
# failing paths, places them legally, routes their nets again and extracts once more. A layout that meets
# both aims passes through unchanged.
load_corners 9_route 1
set_global_routing_layer_adjustment $route_bottom_layer-$route_top_layer $route_layer_adjustment
set_routing_layers -signal $route_bottom_layer-$route_top_layer -clock $clock_layers

# Each input port but those that every mode holds constant meets the logic through a buffer of its own,
# as the port buffering after global placement leaves it. The setup repair after placement may
# rebuild a port's buffer into the logic that it feeds; such a port gets a new buffer here, placed with
# every other cell held where it stands, and its net is routed again. The repair below leaves every port's
# buffer as it is; the stage saves them free again.
set block [ord::get_db_block]
proc port_buffer_terms {net} {
  lmap term [$net getITerms] { expr {[regexp {^(BUF|HB)} [[[$term getInst] getMaster] getName]] ? $term : [continue]} }
}
set unbuffered {}
foreach port [$block getBTerms] {
  set net [$port getNet]
  if {[$port getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
  if {[$port getName] in $constant_ports} continue
  if {[llength [$net getITerms]] && ![llength [port_buffer_terms $net]]} {
    lappend unbuffered $net
  }
}
if {[llength $unbuffered]} {
  global_route -start_incremental
  set held {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  foreach net $unbuffered {
    set name [$net getName]
    puts "port buffer: $name meets [llength [$net getITerms]] logic pins with no buffer"
    insert_buffer -net $name -buffer_cell $scan_port_buffer -buffer_name port_buffer_$name -net_name port_net_$name
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  global_route -end_incremental
  detailed_route -bottom_routing_layer $route_bottom_layer -top_routing_layer $route_top_layer \
    -droute_end_iter $route_iterations
}
set port_buffers {}
foreach port [$block getBTerms] {
  set net [$port getNet]
  if {[$port getIoType] ne "INPUT" || $net eq "NULL"} continue
  foreach term [port_buffer_terms $net] {
    if {![[$term getInst] isDoNotTouch]} {
      [$term getInst] setDoNotTouch 1
      lappend port_buffers [$term getInst]
    }
  }
}

# Registers that a configuration names in clock_advance_registers take their clock from the net ahead of
# their leaf buffer, one buffer earlier, so that the paths that they start gain that buffer's delay. Both
# clock nets lose their wires and are routed again.
if {[info exists clock_advance_registers] && [llength $clock_advance_registers]} {
  global_route -start_incremental
  foreach name $clock_advance_registers {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "clock advance: no register $name"
    }
    set clock_pin [$inst findITerm CLK]
    set leaf [$clock_pin getNet]
    set drivers [lmap term [$leaf getITerms] { expr {[$term isOutputSignal] ? [$term getInst] : [continue]} }]
    if {[llength $drivers] != 1 || ![regexp {^BUF} [[[lindex $drivers 0] getMaster] getName]]} {
      error "clock advance: $name is not clocked by a leaf buffer"
    }
    set parent [[[lindex $drivers 0] findITerm A] getNet]
    puts "clock advance: $name from [$leaf getName] to [$parent getName]"
    $clock_pin disconnect
    $clock_pin connect $parent
    foreach net [list $leaf $parent] {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  global_route -end_incremental
  detailed_route -bottom_routing_layer $route_bottom_layer -top_routing_layer $route_top_layer \
    -droute_end_iter $route_iterations
}

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $results_dir/9_repair_before.spef
read_spef -corner slow $results_dir/9_repair_before.spef
read_spef -corner fast $results_dir/9_repair_before.spef
report_stage 9_repair_before

set setup_slack [sta::worst_slack -corner slow -max]
set hold_slack [sta::worst_slack -corner fast -min]
if {$setup_slack < $repair_setup_aim || $hold_slack < $repair_hold_aim} {
  puts [format "repair: setup %.1f ps against %.1f, hold %.1f ps against %.1f" \
    $setup_slack $repair_setup_aim $hold_slack $repair_hold_aim]
  repair_routed $repair_setup_aim $repair_hold_aim
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $results_dir/9_repair.spef
  read_spef -corner slow $results_dir/9_repair.spef
  read_spef -corner fast $results_dir/9_repair.spef
  report_stage 9_repair
  report_checks -path_delay max -group_path_count 10 -corner slow -digits 1 -fields {slew cap fanout} \
    > $results_dir/9_repair_setup.rpt
} else {
  puts "repair: nothing to repair"
}
foreach inst $port_buffers {
  $inst setDoNotTouch 0
}
save_stage 9_repair
