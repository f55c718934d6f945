source [file join [file dirname [info script]] corners.tcl]

load_corners 7_shift 1
set_global_routing_layer_adjustment $route_bottom_layer-$route_top_layer $route_layer_adjustment
set_routing_layers -signal $route_bottom_layer-$route_top_layer -clock $clock_layers

# global route
global_route -congestion_iterations $route_congestion_iterations \
  -congestion_report_file $results_dir/8_congestion.rpt
estimate_parasitics -global_routing

# repair on global routes, with the shift paths' hold as after the tree
unset_case_analysis [get_ports scan_en]
set_clock_uncertainty -hold $sram_hold_uncertainty [macro_clock_pins]
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $route_setup_margin
repair_timing -hold -hold_margin $route_hold_margin
detailed_placement
global_route -end_incremental
check_placement -verbose
estimate_parasitics -global_routing
check_antennas

report_stage 8_global_route
save_stage 8_global_route

# A configuration may stop after global routing, to judge congestion before routing in detail; the guides
# feed its congestion map.
if {[info exists ::env(ROUTE_GLOBAL_ONLY)]} {
  write_guides $results_dir/8_global_route.guide
  exit
}

# detailed route
detailed_route -bottom_routing_layer $route_bottom_layer -top_routing_layer $route_top_layer \
  -output_drc $results_dir/9_route_drc.rpt -droute_end_iter $route_iterations
check_antennas
save_stage 9_route
