source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] scan_trace.tcl]

load_stage 5_place
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# scan flip-flops by clock
set core_flops {}
set ring_flops {}
foreach inst [$block getInsts] {
  if {![regexp {^SDF[HL]x} [[$inst getMaster] getName]]} continue
  set clock [lindex [chain_clock [$inst getName]] 0]
  switch -- $clock {
    core_clk { lappend core_flops $inst }
    ring_clk { lappend ring_flops $inst }
    default { error "scan stitch: [$inst getName] is clocked from $clock" }
  }
}
puts "scan stitch: [llength $core_flops] flip-flops on core_clk, [llength $ring_flops] on ring_clk"

proc centre_x {inst} {
  set box [$inst getBBox]
  expr {([$box xMin] + [$box xMax]) / 2}
}

proc centre_y {inst} {
  set box [$inst getBBox]
  expr {([$box yMin] + [$box yMax]) / 2}
}

# A chain runs down the west half of its strip and back up the east half, so that it starts and ends near
# the north edge, where its ports are.
proc order_strip {flops} {
  set flops [lsort -integer -command {apply {{a b} { expr {[centre_x $a] - [centre_x $b]} }}} $flops]
  set middle [expr {[llength $flops] / 2}]
  set down [lsort -decreasing -command {apply {{a b} { expr {[centre_y $a] - [centre_y $b]} }}} [lrange $flops 0 $middle-1]]
  set up [lsort -increasing -command {apply {{a b} { expr {[centre_y $a] - [centre_y $b]} }}} [lrange $flops $middle end]]
  concat $down $up
}

# No chain may start or end on a synchronizer's first stage, so such a flop at an end trades places with
# the nearest flop inside the chain that is not one.
proc keep_off_ends {flops} {
  foreach end {0 end} step {1 -1} {
    set index [expr {$end eq "end" ? [llength $flops] - 1 : 0}]
    set other $index
    while {[matches_end_exception [lindex $flops $other]]} {
      incr other $step
    }
    if {$other != $index} {
      set swap [lindex $flops $other]
      lset flops $other [lindex $flops $index]
      lset flops $index $swap
    }
  }
  return $flops
}

proc matches_end_exception {inst} {
  foreach pattern $::scan_end_exceptions {
    if {[string match $pattern [$inst getName]]} {
      return 1
    }
  }
  return 0
}

# core chains in strips of equal count from west to east, so chains 0 to 7 lie in the encoder half
set core_flops [lsort -integer -command {apply {{a b} { expr {[centre_x $a] - [centre_x $b]} }}} $core_flops]
set chains {}
set start 0
for {set chain 0} {$chain < $scan_core_chains} {incr chain} {
  set end [expr {($chain + 1) * [llength $core_flops] / $scan_core_chains}]
  lappend chains [keep_off_ends [order_strip [lrange $core_flops $start $end-1]]]
  set start $end
}
lappend chains [keep_off_ends [order_strip $ring_flops]]

# stitch: the port's buffer into the first scan input, each QN into the next scan input, the last QN into
# the buffer of scan_out, whose input was tied low
set port_buffer [[ord::get_db] findMaster $scan_port_buffer]
set tie_nets {}
for {set chain 0} {$chain < [llength $chains]} {incr chain} {
  set flops [lindex $chains $chain]
  set port [$block findBTerm "scan_in\[$chain\]"]
  set first [lindex $flops 0]
  set buffer [odb::dbInst_create $block $port_buffer "scan_in_buffer_$chain"]
  set pin_box [$port getBBox]
  set x [expr {min(max(([$pin_box xMin] + [centre_x $first]) / 2, [[$block getCoreArea] xMin]), [[$block getCoreArea] xMax] - [[$buffer getMaster] getWidth])}]
  set y [expr {min(([$pin_box yMin] + [centre_y $first]) / 2, [[$block getCoreArea] yMax] - [[$buffer getMaster] getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect [$port getNet]
  set previous [odb::dbNet_create $block "scan_in_$chain"]
  [$buffer findITerm Y] connect $previous

  foreach inst $flops {
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous
    set output [$inst findITerm QN]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$inst getName]_scan"]
      $output connect $previous
    }
  }

  set out_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set drivers [lmap term [$out_net getITerms] { expr {[$term isOutputSignal] ? $term : [continue]} }]
  set out_buffer [[lindex $drivers 0] getInst]
  if {[llength $drivers] != 1 || ![string match BUF* [[$out_buffer getMaster] getName]]} {
    error "scan stitch: scan_out\[$chain\] is not driven by one buffer"
  }
  lappend tie_nets [[$out_buffer findITerm A] getNet]
  [$out_buffer findITerm A] disconnect
  [$out_buffer findITerm A] connect $previous
}

# tie cells left without a load
foreach net [lsort -unique $tie_nets] {
  set loads [lmap term [$net getITerms] { expr {[$term isInputSignal] ? $term : [continue]} }]
  if {![llength $loads]} {
    foreach term [$net getITerms] {
      set inst [$term getInst]
      if {[string match TIE* [[$inst getMaster] getName]]} {
        puts "scan stitch: removed [$inst getName], which tied the scan outputs low"
        odb::dbInst_destroy $inst
      }
    }
    odb::dbNet_destroy $net
  }
}

global_connect
detailed_placement
check_placement

trace_scan_chains [llength $chains] $results_dir/scan_chains.txt
set channel [open $results_dir/scan_chains.txt]
puts [read $channel]
close $channel

save_stage 6_stitch
