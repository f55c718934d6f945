source [file join [file dirname [info script]] .. flow common.tcl]
source [file join [file dirname [info script]] eco1_timing.tcl]

set_thread_count 4
load_stage 5_place
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement

eco1_report $results_dir/eco1_before.rpt $results_dir/eco1_before_paths.rpt
write_verilog -remove_cells {TAPCELL_*} $results_dir/5_place.v
