source [file join [file dirname [info script]] .. flow corners.tcl]
source [file join [file dirname [info script]] .. flow scan_trace.tcl]

set start $::env(METAL_START)
set stage $::env(METAL_STAGE)
set edit_file $::env(METAL_EDIT)

load_corners $start 1
set_global_routing_layer_adjustment $route_bottom_layer-$route_top_layer $route_layer_adjustment
set_routing_layers -signal $route_bottom_layer-$route_top_layer -clock $clock_layers
set block [ord::get_db_block]

read_spef -corner slow $results_dir/$start.spef
read_spef -corner fast $results_dir/$start.spef
report_stage ${stage}_before

# every instance, fill included, with its place and master, and every net's pins
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
}
proc net_pins {net} {
  lsort [lmap term [$net getITerms] { string cat [[$term getInst] getName] / [[$term getMTerm] getName] }]
}
set nets_before [dict create]
foreach net [$block getNets] {
  dict set nets_before [$net getName] [net_pins $net]
}

# spare gates take the change's nets
# A spare gate and its island's tie nets are dont_touch, and the database refuses to change their pins
# before that is lifted. The tie nets keep it for their other spares.
global_route -start_incremental
source $edit_file
foreach name $metal_nets {
  if {[$block findNet $name] ne "NULL"} {
    error "metal: net $name exists already"
  }
  odb::dbNet_create $block $name
}
foreach item $metal_connections {
  lassign $item name pin net_name
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "metal: no instance $name"
  }
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    error "metal: no net $net_name"
  }
  $inst setDoNotTouch 0
  set term [$inst findITerm $pin]
  set old [$term getNet]
  if {$old ne "NULL"} {
    set held [$old isDoNotTouch]
    $old setDoNotTouch 0
    $term disconnect
    $old setDoNotTouch $held
  }
  set held [$net isDoNotTouch]
  $net setDoNotTouch 0
  $term connect $net
  $net setDoNotTouch $held
}

# tie nets or data nets that the change left without a load would float
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set loads 0
  foreach term [$net getITerms] {
    if {[$term isInputSignal]} {
      incr loads
    }
  }
  if {!$loads && ![llength [$net getBTerms]] && [dict exists $nets_before [$net getName]]
      && [llength [dict get $nets_before [$net getName]]] > 1} {
    puts "metal: [$net getName] has lost its loads"
  }
}

# the nets whose pins changed are routed again, and nothing else is placed or sized
set changed {}
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net getSigType] in {POWER GROUND}} continue
  if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [net_pins $net]} {
    lappend changed $name
  }
}
global_route -end_incremental
foreach name $changed {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "metal: [llength $changed] nets whose pins changed"
set channel [open $results_dir/${stage}_changed_nets.txt w]
puts $channel [join [lsort $changed] \n]
close $channel

detailed_route -bottom_routing_layer $route_bottom_layer -top_routing_layer $route_top_layer \
  -output_drc $results_dir/${stage}_route_drc.rpt -droute_end_iter $route_iterations
check_antennas
global_connect
drt::check_drc -output_file $results_dir/${stage}_drc.rpt

# A metal-only change adds, removes, moves and resizes no cell.
set counts [dict create added 0 removed 0 resized 0 moved 0]
set now [dict create]
foreach inst [$block getInsts] {
  dict set now [$inst getName] [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
}
dict for {name place} $before {
  if {![dict exists $now $name]} {
    dict incr counts removed
  } elseif {[lrange [dict get $now $name] 0 2] ne [lrange $place 0 2]} {
    dict incr counts moved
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
puts $report "spare_gates_used [llength $metal_gates]"
puts $report "nets_changed [llength $changed]"
foreach item $metal_gates {
  puts $report "spare_gate [join $item]"
}
close $report
dict for {key value} $counts {
  if {$value} {
    error "metal: $value cells $key"
  }
}

# The database and DEF are written before extraction, which drops the router's patches.
save_stage $stage
trace_scan_chains [expr {$scan_core_chains + 1}] $results_dir/${stage}_scan_chains.txt

# timing on extracted wires, and the slack of the paths into the changed registers
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $results_dir/$stage.spef
read_spef -corner slow $results_dir/$stage.spef
read_spef -corner fast $results_dir/$stage.spef
report_stage $stage
report_clocks $stage
report_checks -path_delay max -group_path_count 10 -corner slow -digits 1 -fields {slew cap fanout} > $results_dir/${stage}_setup.rpt
report_checks -path_delay min -group_path_count 10 -corner fast -digits 1 -fields {slew cap fanout} > $results_dir/${stage}_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $results_dir/${stage}_limits.rpt

set channel [open $results_dir/${stage}_paths.txt w]
set missed 0
foreach item $metal_connections {
  lassign $item name pin
  if {$pin ne "D"} continue
  set data [get_pins $name/D]
  set setup [sta::time_sta_ui [[lindex [find_timing_paths -to $data -path_delay max -corner slow] 0] slack]]
  set hold [sta::time_sta_ui [[lindex [find_timing_paths -to $data -path_delay min -corner fast] 0] slack]]
  puts $channel [format "%s setup %.1f ps slow, hold %.1f ps fast" $name $setup $hold]
  if {$hold < 0} {
    incr missed
  }
}
close $channel
if {$missed} {
  error "metal: $missed changed registers miss hold, to be mended with spare buffers"
}

# GDS from the stage's DEF and the cells' layouts
exec klayout -zz -r [file join [file dirname [info script]] .. flow merge_gds.py] \
  -rd def_file=$results_dir/$stage.def -rd gds=$results_dir/$stage.gds -rd tech=$klayout_tech \
  -rd lefs=[join [list $tech_lef {*}$cell_lefs {*}$macro_lefs]] -rd cells=[join $cell_gds] \
  -rd allow_empty=$gds_allow_empty >@ stdout 2>@ stdout

# the routed layout without fill, whose placed utilization the floorplan check reads
remove_fillers
write_def $results_dir/${stage}_route.def
