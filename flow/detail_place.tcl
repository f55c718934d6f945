source [file join [file dirname [info script]] common.tcl]

set_thread_count $place_threads
load_stage 4_global
if {[info exists spare_cells]} {
  source [file join [file dirname [info script]] spare_cells.tcl]
}
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells

estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
detailed_placement
improve_placement
optimize_mirroring
if {[info exists spare_cells]} {
  fix_spares spare_*_flop_*
}
check_placement -verbose
estimate_parasitics -placement

source [file join [file dirname [info script]] place_report.tcl]

save_stage 5_place
