source [file join [file dirname [info script]] corners.tcl]

load_corners 6_stitch
set block [ord::get_db_block]
estimate_parasitics -placement

# The tree builder would give the SRAMs a macro tree of their own that clocks them far earlier than their
# registers, so their clock pins leave the clock nets while the tree is built and join its leaves afterwards.
set macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach pin $sram_clock_pins {
    set term [$inst findITerm $pin]
    if {$term eq "NULL" || [$term getNet] eq "NULL"} continue
    lappend macro_clocks [list $term [[$term getNet] getName]]
    $term disconnect
  }
}
puts "clock tree: [llength $macro_clocks] SRAM clock pins held off the tree"

clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter \
  {*}$clock_tree_options

# Each SRAM gets a strong leaf buffer of its own beside its clock pins, fed from the net that feeds the leaf
# buffer of its clock nearest to it. An SRAM clock pin loads as much as a whole leaf of registers, so it
# can't share one, and an SRAM clocked after its registers needs hold buffers on most of its inputs.
proc leaf_buffers {root} {
  set leaves {}
  set queue [list [list $root 0]]
  while {[llength $queue]} {
    set queue [lassign $queue item]
    lassign $item net inverted
    foreach term [$net getITerms] {
      if {![$term isInputSignal]} continue
      set inst [$term getInst]
      set master [[$inst getMaster] getName]
      if {![regexp {^(BUF|INV)} $master]} continue
      set output [[$inst findITerm Y] getNet]
      set odd [expr {$inverted ^ [string match INV* $master]}]
      set registers [lmap load [$output getITerms] {
        set load_master [[$load getInst] getMaster]
        expr {[$load isInputSignal] && [$load_master isSequential] && ![string match ICG* [$load_master getName]] ? 1 : [continue]}
      }]
      if {[llength $registers] && !$odd} {
        lappend leaves $inst
      }
      lappend queue [list $output $odd]
    }
  }
  return $leaves
}

set macro_roots [dict create]
foreach item $macro_clocks {
  lassign $item term root
  dict lappend macro_roots [[$term getInst] getName] $term $root
}
dict for {name terms} $macro_roots {
  set macro [$block findInst $name]
  set root [lindex $terms 1]
  set box [[lindex $terms 0] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set nearest {}
  foreach leaf [leaf_buffers [$block findNet $root]] {
    lassign [$leaf getLocation] leaf_x leaf_y
    lappend nearest [list [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}] $leaf]
  }
  if {![llength $nearest]} {
    error "clock tree: $root has no leaf buffer for $name"
  }
  set sibling [lindex [lsort -integer -index 0 $nearest] 0 1]
  set master [[ord::get_db] findMaster $sram_clock_buffer]
  set macro_box [$macro getBBox]
  if {$x < [$macro_box xMin] + [$macro_box dx] / 2} {
    set buffer_x [expr {[$macro_box xMin] - [um $macro_halo_x] - [$master getWidth]}]
  } else {
    set buffer_x [expr {[$macro_box xMax] + [um $macro_halo_x]}]
  }
  set buffer [odb::dbInst_create $block $master "[string map {. _} $name]_clock_buffer"]
  $buffer setLocation $buffer_x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect [[$sibling findITerm A] getNet]
  set net [odb::dbNet_create $block "[string map {. _} $name]_clock"]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  foreach {term root} $terms {
    $term connect $net
  }
}
global_connect
detailed_placement
estimate_parasitics -placement

# port budgets follow the built tree
set ::clock_tree_built 1
read_constraints

if {[info exists spare_cells]} {
  fix_spares spare_*
}

# Hold repair covers the shift paths too, since their hold checks are those of functional mode. The
# SRAMs' inputs keep more hold in hand, because their timing views are typical only.
unset_case_analysis [get_ports scan_en]
set_clock_uncertainty -hold $sram_hold_uncertainty [macro_clock_pins]
repair_design
repair_timing -setup -setup_margin $cts_setup_margin
repair_timing -hold -hold_margin $cts_hold_margin
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_stage 7_cts
report_clocks 7_cts
save_stage 7_cts
