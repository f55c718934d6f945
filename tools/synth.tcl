# gatesyn tools/synth.tcl OUT_DIR SDC RTL_FILES..
lassign $argv out_dir sdc_file
set rtl_files [lrange $argv 2 end]
set kit_lib $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
file mkdir $out_dir

# libraries at the slow corner, macros last
# SLVT is left to the layout's timing repair, which puts it only on the paths that need it.
set cell_groups {AO INVBUF OA SIMPLE}
foreach vt {LVT RVT} {
  foreach group $cell_groups {
    read_liberty [glob $kit_lib/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib.gz]
  }
  read_liberty $kit_lib/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
foreach macro {fakeram_256x128 fakeram7_256x32 fakeregfile_128x64} {
  read_liberty $kit_lib/$macro.lib
}

# cells
# The platform's bars hold, and every flop must have a scan twin, so DFFHQx4 and DFFLQx4 stay out. Scan
# flops are swapped in after the floorplan.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQx4* DH* DL*}

# design
read_rtl -top tulip_fbc $rtl_files
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros
set_thread_count 4

# constraints
read_sdc -read_dir /opt/signoff $sdc_file

# build
synthesize -stages $out_dir/stages
write_netlist -flat -paths $out_dir/tulip_fbc.v
write_reference $out_dir/reference.v
report_results > $out_dir/results.txt
report_estimate > $out_dir/estimate.txt
report_checks -path_count 20 > $out_dir/paths.txt
report_cell_usage > $out_dir/cell_usage.txt

# cell counts by Vt, kind and unit, and the worst slack by ideal clocks and by the layout estimate
# The netlist is flat, so units are counted by their registers' names.
set counts [dict create cells 0]
set area 0.0
set macro_area 0.0
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  set area [expr {$area + [get_property $cell area]}]
  if {[string match fakeram* $master] || [string match fakeregfile* $master]} {
    dict incr counts macros
    set macro_area [expr {$macro_area + [get_property $cell area]}]
    continue
  }
  dict incr counts cells
  regexp {_ASAP7_75t_(SL|L|R)$} $master -> vt
  dict incr counts cells_$vt
  if {[string match ICG* $master]} { dict incr counts clock_gates }
  if {[string match *DFF* $master]} {
    dict incr counts flops
    set unit [expr {[regexp {^(u_[^.]+)[.]} [get_full_name $cell] -> head] ? $head : "top"}]
    dict incr counts flops_$unit
  }
}
set report [open $out_dir/cells.txt w]
foreach key [lsort [dict keys $counts]] {
  puts $report [format "%-20s %8d" $key [dict get $counts $key]]
}
foreach vt {L R SL} {
  set count [expr {[dict exists $counts cells_$vt] ? [dict get $counts cells_$vt] : 0}]
  puts $report [format "%-20s %8.1f" share_$vt [expr {100.0 * $count / [dict get $counts cells]}]]
}
puts $report [format "%-20s %8.1f" area_um2 $area]
puts $report [format "%-20s %8.1f" macro_area_um2 $macro_area]
puts $report [format "%-20s %8.1f" ideal_slack_ps [worst_slack -max]]
set channel [open $out_dir/estimate.txt]
regexp {slack (-?[0-9.]+)} [read $channel] -> estimate_slack
close $channel
puts $report [format "%-20s %8.1f" estimate_slack_ps $estimate_slack]
close $report
