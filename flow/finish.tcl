source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] scan_trace.tcl]

load_corners 9_repair 1

# fill every gap in the rows
filler_placement $fill_cells
global_connect
check_placement -verbose
drt::check_drc -output_file $results_dir/10_final_drc.rpt

# The database and DEF are written before extraction, which drops the router's patches.
save_stage 10_final
trace_scan_chains [expr {$scan_core_chains + 1}] $results_dir/scan_chains.txt

# timing on extracted wires
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $results_dir/10_final.spef
read_spef -corner slow $results_dir/10_final.spef
read_spef -corner fast $results_dir/10_final.spef
report_stage 10_final
report_clocks 10_final
report_checks -path_delay max -group_path_count 10 -corner slow -digits 1 -fields {slew cap fanout} > $results_dir/10_final_setup.rpt
report_checks -path_delay min -group_path_count 10 -corner fast -digits 1 -fields {slew cap fanout} > $results_dir/10_final_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $results_dir/10_final_limits.rpt

# GDS from the final DEF and the cells' layouts
exec klayout -zz -r [file join [file dirname [info script]] merge_gds.py] \
  -rd def_file=$results_dir/10_final.def -rd gds=$results_dir/10_final.gds -rd tech=$klayout_tech \
  -rd lefs=[join [list $tech_lef {*}$cell_lefs {*}$macro_lefs]] -rd cells=[join $cell_gds] \
  -rd allow_empty=$gds_allow_empty >@ stdout 2>@ stdout
