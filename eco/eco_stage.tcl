source [file join [file dirname [info script]] .. flow corners.tcl]
source [file join [file dirname [info script]] .. flow scan_trace.tcl]
source [file join [file dirname [info script]] eco1_timing.tcl]

set start $::env(ECO_START)
set stage $::env(ECO_STAGE)
set edit_file $::env(ECO_EDIT)

load_corners $start 1
set_global_routing_layer_adjustment $route_bottom_layer-$route_top_layer $route_layer_adjustment
set_routing_layers -signal $route_bottom_layer-$route_top_layer -clock $clock_layers
set block [ord::get_db_block]
set db [ord::get_db]

# timing of the start on its own extraction
read_spef -corner slow $results_dir/$start.spef
read_spef -corner fast $results_dir/$start.spef
report_stage ${stage}_before
eco1_report $results_dir/${stage}_before_paths.rpt $results_dir/${stage}_before_path_detail.rpt

# Fill comes out whole and goes back once the new cells are placed and routed, so the rows that the
# change leaves alone get the same fill again.
remove_fillers
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
}
proc net_pins {net} {
  set pins [lmap term [$net getITerms] { string cat [[$term getInst] getName] / [[$term getMTerm] getName] }]
  lsort $pins
}
set nets_before [dict create]
foreach net [$block getNets] {
  dict set nets_before [$net getName] [net_pins $net]
}

global_route -start_incremental
source $edit_file

# The edit lists name new registers as the synthesis does, with plain brackets, where the database holds
# the flow's own registers with escaped ones. Every instance name of the lists takes the escaped form, since
# the extraction read back from DEF left the pins of plain-bracket instances unannotated.
proc escaped {name} {
  string map {\[ \\[ \] \\]} [string map {\\[ [ \\] ]} $name]
}
set eco_cells [lmap item $eco_cells { lreplace $item 0 0 [escaped [lindex $item 0]] }]
set eco_connections [lmap item $eco_connections { lreplace $item 0 0 [escaped [lindex $item 0]] }]
set eco_rewired [lmap item $eco_rewired { lreplace $item 0 0 [escaped [lindex $item 0]] }]
set eco_clock_peers [lmap item $eco_clock_peers {
  list [escaped [lindex $item 0]] [lmap peer [lindex $item 1] { escaped $peer }]
}]
set eco_removed_registers [lmap item $eco_removed_registers { escaped $item }]
set eco_renamed [lmap item $eco_renamed { lmap name $item { escaped $name } }]

proc find_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    error "eco: no net $name"
  }
  return $net
}

# new nets, cells and registers, the registers as scan flip-flops
foreach item $eco_connections {
  set name [lindex $item 2]
  if {![dict exists $nets_before $name] && [$block findNet $name] eq "NULL"} {
    odb::dbNet_create $block $name
  }
}
set added {}
set registers {}
foreach item $eco_cells {
  lassign $item name master
  if {[regexp {^DFF([HL])QN(x[0-9]+)_ASAP7_75t_([A-Z]+)$} $master -> edge drive flavour]} {
    set master SDF$edge${drive}_ASAP7_75t_$flavour
    lappend registers $name
  }
  set cell [$db findMaster $master]
  if {$cell eq "NULL"} {
    error "eco: no master $master"
  }
  lappend added [odb::dbInst_create $block $cell $name]
}
foreach item $eco_connections {
  lassign $item name pin net
  [[$block findInst $name] findITerm $pin] connect [find_net $net]
}

# new data for the changed registers, keeping the nets they leave for the sweep below
set left {}
foreach item $eco_rewired {
  lassign $item name pin net
  set term [[$block findInst $name] findITerm $pin]
  lappend left [[$term getNet] getName]
  $term disconnect
  $term connect [find_net $net]
}

# logic that only the old data inputs read
# The nets go by name, because one net can be queued twice and be destroyed by the first visit.
proc sweep {left} {
  set removed {}
  while {[llength $left]} {
    set net [$::block findNet [lindex $left 0]]
    set left [lrange $left 1 end]
    if {$net eq "NULL"} continue
    set driver ""
    set loads 0
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver [$term getInst]
      } else {
        incr loads
      }
    }
    if {$loads || [llength [$net getBTerms]] || $driver eq "" || [[$driver getMaster] isSequential]} continue

    # a cell with a second output, such as a full adder, goes only when that output is unread too
    set outputs {}
    set read 0
    foreach term [$driver getITerms] {
      set other [$term getNet]
      if {![$term isOutputSignal] || $other eq "NULL"} continue
      lappend outputs $other
      if {[llength [$other getITerms]] > 1 || [llength [$other getBTerms]]} {
        set read 1
      }
    }
    if {$read} continue
    foreach term [$driver getITerms] {
      if {[$term isInputSignal] && [$term getNet] ne "NULL"} {
        lappend left [[$term getNet] getName]
      }
    }
    lappend removed [$driver getName]
    odb::dbInst_destroy $driver
    foreach other $outputs {
      odb::dbNet_destroy $other
    }
  }
  return $removed
}
sweep $left

# A register that the change drops is read only by its scan chain once the sweep is done. The chain is
# closed around it, and its own inputs are swept in turn.
# Registers whose scan input moves are listed, for the frozen check.
set spliced {}
foreach name $eco_removed_registers {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "eco: no register $name to remove"
  }
  set output [[$inst findITerm QN] getNet]
  set chain [[$inst findITerm SI] getNet]
  foreach term [$output getITerms] {
    if {[$term getInst] eq $inst} continue
    set master [[[$term getInst] getMaster] getName]
    if {[[$term getMTerm] getName] ne "SI" && ![regexp {^(BUF|HB)} $master]} {
      error "eco: $name is still read by [[$term getInst] getName] ($master)"
    }
    $term disconnect
    $term connect $chain
    lappend spliced [[$term getInst] getName]
  }
  set inputs {}
  foreach term [$inst findITerm D] {
    lappend inputs [[$term getNet] getName]
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
  sweep $inputs
}

# New cells go to the median of the cells they connect to, in three passes for chains of new cells. Nets
# with many pins and clock nets are left out, so that an enable that spans the unit does not pull a cell
# away from its neighbours.
proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
proc median {values} {
  set sorted [lsort -integer $values]
  lindex $sorted [expr {[llength $sorted] / 2}]
}
proc place_at_medians {cells} {
  set local_pins 8
  for {set pass 0} {$pass < 3} {incr pass} {
    foreach inst $cells {
      set xs {}
      set ys {}
      foreach term [$inst getITerms] {
        set net [$term getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [$term getMTerm] eq "NULL"} continue
        if {[[$term getMTerm] getName] in {CLK SE SI}} continue
        if {[llength [$net getITerms]] > $local_pins} continue
        foreach other [$net getITerms] {
          set peer [$other getInst]
          if {$peer eq $inst || [$peer getPlacementStatus] eq "NONE"} continue
          lassign [centre $peer] x y
          lappend xs $x
          lappend ys $y
        }
      }
      if {![llength $xs]} continue
      $inst setLocation [median $xs] [median $ys]
      $inst setPlacementStatus PLACED
    }
  }
}
place_at_medians $added
foreach inst $added {
  if {[$inst getPlacementStatus] eq "NONE"} {
    error "eco: [$inst getName] has no placed neighbour"
  }
}

# A new flip-flop takes the clock leaf, scan enable and chain place of the nearest placed register that
# shares its clock in the changed netlist. It goes into the chain just ahead of that register, so that its
# own output drives the neighbour's scan input. It is then placed beside that register, because a sink far
# from its leaf's others loads the leaf with wire and delays every register on it, which costs hold on
# paths into them. The logic between the new flip-flops and their loads is placed again after them.
set clock_report [open $results_dir/${stage}_registers.txt w]
foreach item $eco_clock_peers {
  lassign $item name peers
  set inst [$block findInst $name]
  lassign [centre $inst] x y
  set nearest ""
  set best 0
  foreach peer_name $peers {
    set peer [$block findInst $peer_name]
    if {$peer eq "NULL" || ![regexp {^SDF[HL]x} [[$peer getMaster] getName]]} continue
    lassign [centre $peer] peer_x peer_y
    set distance [expr {abs($peer_x - $x) + abs($peer_y - $y)}]
    if {$nearest eq "" || $distance < $best} {
      set nearest $peer
      set best $distance
    }
  }
  if {$nearest eq ""} {
    error "eco: no placed scan flip-flop shares the clock of $name"
  }
  foreach pin {CLK SE} {
    [$inst findITerm $pin] disconnect
    [$inst findITerm $pin] connect [[$nearest findITerm $pin] getNet]
  }
  set chain_net [[$nearest findITerm SI] getNet]
  set output [[$inst findITerm QN] getNet]
  if {$output eq "NULL"} {
    set output [odb::dbNet_create $block "${name}_scan"]
    [$inst findITerm QN] connect $output
  }
  [$inst findITerm SI] disconnect
  [$inst findITerm SI] connect $chain_net
  [$nearest findITerm SI] disconnect
  [$nearest findITerm SI] connect $output
  lappend spliced [$nearest getName]
  $inst setLocation {*}[$nearest getLocation]
  puts $clock_report [format "%s clock %s scan ahead of %s, %.1f um from its data" $name \
    [[[$nearest findITerm CLK] getNet] getName] [$nearest getName] [expr {$best / double([$block getDbUnitsPerMicron])}]]
}
close $clock_report
place_at_medians [lmap inst $added { expr {[$inst getName] in $registers ? [continue] : $inst} }]

# The placed cells stay locked until the change is routed, so that the legalizer and the repairs move
# none of them. Their own status comes back afterwards.
set held {}
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
global_connect
detailed_placement
global_route -end_incremental

# Every net is estimated on its global route for the repair. With the start's extraction kept for the
# nets that the change left alone, the estimates of the new nets alone came out short of their extraction,
# and the cap registers missed setup by 4 ps after routing.
estimate_parasitics -global_routing

# Repair of the changed paths: the placed cells and the nets that the change left alone are untouchable,
# so the repairs size and buffer only new cells and the nets of the change.
proc changed_nets {} {
  set nets {}
  foreach net [$::block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set name [$net getName]
    if {![dict exists $::nets_before $name] || [dict get $::nets_before $name] ne [net_pins $net]} {
      lappend nets $name
    }
  }
  return $nets
}
set touched [lsort -unique [changed_nets]]
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
foreach net [$block getNets] {
  if {[lsearch -sorted -exact $touched [$net getName]] < 0} {
    $net setDoNotTouch 1
  }
}
unset_case_analysis [get_ports scan_en]
set_clock_uncertainty -hold $sram_hold_uncertainty [macro_clock_pins]
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $route_setup_margin -skip_gate_cloning -skip_pin_swap
repair_timing -hold -hold_margin $route_hold_margin
detailed_placement
global_route -end_incremental
foreach inst $held {
  $inst setPlacementStatus PLACED
}
foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}
foreach net [$block getNets] {
  $net setDoNotTouch 0
}
check_placement -verbose
set_case_analysis 0 [get_ports scan_en]
unset_clock_uncertainty -hold [macro_clock_pins]

# detailed route of the nets whose pins changed
set rerouted 0
foreach name [changed_nets] {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
puts "eco: $rerouted nets to route again"
detailed_route -bottom_routing_layer $route_bottom_layer -top_routing_layer $route_top_layer \
  -output_drc $results_dir/${stage}_route_drc.rpt -droute_end_iter $route_iterations
check_antennas
save_stage ${stage}_route

# fill every gap in the rows
filler_placement $fill_cells
global_connect
check_placement -verbose
drt::check_drc -output_file $results_dir/${stage}_drc.rpt

# cells added, removed, resized and moved, against the start
set counts [dict create added 0 removed 0 resized 0 moved 0]
set now [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} continue
  dict set now [$inst getName] [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
}
set moved {}
set gone {}
dict for {name place} $before {
  if {![dict exists $now $name]} {
    dict incr counts removed
    lappend gone $name
  } elseif {[lrange [dict get $now $name] 0 2] ne [lrange $place 0 2]} {
    dict incr counts moved
    lappend moved $name
  } elseif {[lindex [dict get $now $name] 3] ne [lindex $place 3]} {
    dict incr counts resized
  }
}
dict for {name place} $now {
  if {![dict exists $before $name]} {
    dict incr counts added
  }
}
set report [open $results_dir/${stage}_cells.txt w]
dict for {key value} $counts {
  puts $report "$key $value"
}
puts $report "added_by_change [llength $added]"
puts $report "new_registers [llength $registers]"
puts $report "rewired_registers [llength $eco_rewired]"
puts $report "nets_rerouted $rerouted"
foreach name $moved {
  puts $report "moved_cell $name"
}
foreach name $gone {
  puts $report "removed_cell $name"
}
foreach name $registers {
  puts $report "new_register $name"
}
foreach name [lsort -unique $spliced] {
  puts $report "chain_moved $name"
}
close $report

# registers named as the synthesis of the changed RTL names them
foreach item $eco_renamed {
  lassign $item old new
  [$block findInst $old] rename $new
}

# The database and DEF are written before extraction, which drops the router's patches.
save_stage $stage
trace_scan_chains [expr {$scan_core_chains + 1}] $results_dir/${stage}_scan_chains.txt

# timing on extracted wires
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $results_dir/$stage.spef
read_spef -corner slow $results_dir/$stage.spef
read_spef -corner fast $results_dir/$stage.spef
report_stage $stage
report_clocks $stage
eco1_report $results_dir/${stage}_paths.rpt $results_dir/${stage}_path_detail.rpt
report_checks -path_delay max -group_path_count 10 -corner slow -digits 1 -fields {slew cap fanout} > $results_dir/${stage}_setup.rpt
report_checks -path_delay min -group_path_count 10 -corner fast -digits 1 -fields {slew cap fanout} > $results_dir/${stage}_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $results_dir/${stage}_limits.rpt

# GDS from the stage's DEF and the cells' layouts
exec klayout -zz -r [file join [file dirname [info script]] .. flow merge_gds.py] \
  -rd def_file=$results_dir/$stage.def -rd gds=$results_dir/$stage.gds -rd tech=$klayout_tech \
  -rd lefs=[join [list $tech_lef {*}$cell_lefs {*}$macro_lefs]] -rd cells=[join $cell_gds] \
  -rd allow_empty=$gds_allow_empty >@ stdout 2>@ stdout
