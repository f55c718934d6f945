source [file join [file dirname [info script]] .. flow corners.tcl]

set stage $::env(ECO_STAGE)
load_corners $stage 1
read_spef -corner slow $results_dir/$stage.spef
read_spef -corner fast $results_dir/$stage.spef

# clock arrival at FF of the registers on each leaf
set report [open $results_dir/${stage}_leaf_arrivals.txt w]
foreach net [[ord::get_db_block] getNets] {
  set leaf [$net getName]
  if {![regexp {^clknet_leaf_\d+_(core_clk|ring_clk)$} $leaf -> clock]} continue
  set times {}
  foreach term [$net getITerms] {
    set inst [$term getInst]
    if {[[$term getMTerm] getName] ne "CLK" || ![[$inst getMaster] isSequential]} continue
    lappend times [clock_arrival [get_pins [get_full_name [get_cells [$inst getName]]]/CLK] $clock fast]
  }
  if {![llength $times]} continue
  puts $report [format "%s %d %.1f %.1f" $leaf [llength $times] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
}
close $report
