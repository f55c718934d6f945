source [file join [file dirname [info script]] common.tcl]

set_thread_count $place_threads
load_stage 3_grid
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells

# constraints cover every endpoint
check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks > $results_dir/4_check_setup.rpt
set channel [open $results_dir/4_check_setup.rpt]
set gaps [string trim [read $channel]]
close $channel
if {$gaps ne ""} {
  error "constraints leave gaps:\n$gaps"
}

# macros fixed, inside the core, apart from each other and in an orientation their pins allow
set block [ord::get_db_block]
set core [$block getCoreArea]
set macros [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? $inst : [continue]} }]
foreach inst $macros {
  set box [$inst getBBox]
  if {![$inst isFixed] || [$inst getOrient] ni {R0 MY}
      || [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
      || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "macro [$inst getName] is not fixed in the core in R0 or MY"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other ne $inst && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
        && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      error "macros [$inst getName] and [$other getName] overlap"
    }
  }
}

global_placement -timing_driven -routability_driven -density $place_density
estimate_parasitics -placement
buffer_ports
repair_design
detailed_placement

# every supply pin on its net, new buffers too
global_connect
foreach inst [$block getInsts] {
  foreach term [$inst getITerms] {
    if {[$term getSigType] in {POWER GROUND} && [$term getNet] eq "NULL"} {
      error "supply pin [$inst getName]/[[$term getMTerm] getName] is not connected"
    }
  }
}

save_stage 4_global
