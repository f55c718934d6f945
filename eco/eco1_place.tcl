source [file join [file dirname [info script]] .. flow common.tcl]
source [file join [file dirname [info script]] eco1_timing.tcl]

set_thread_count 4
load_stage 5_place
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells

set block [ord::get_db_block]
set db [ord::get_db]
source $results_dir/eco1_edit.tcl

# places before the change
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list {*}[$inst getLocation] [$inst getOrient]]
}

proc find_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    error "eco: no net $name"
  }
  return $net
}

# new nets, cells and registers, the registers as scan flip-flops
foreach item $eco_connections {
  set name [lindex $item 2]
  if {[string match eco1_* $name] && [$block findNet $name] eq "NULL"} {
    odb::dbNet_create $block $name
  }
}
set added {}
set registers {}
foreach item $eco_cells {
  lassign $item name master
  if {[regexp {^DFF([HL])QN(x[0-9]+)_ASAP7_75t_([A-Z]+)$} $master -> edge drive flavour]} {
    set master SDF$edge${drive}_ASAP7_75t_$flavour
    lappend registers $name
  }
  set cell [$db findMaster $master]
  if {$cell eq "NULL"} {
    error "eco: no master $master"
  }
  lappend added [odb::dbInst_create $block $cell $name]
}
foreach item $eco_connections {
  lassign $item name pin net
  [[$block findInst $name] findITerm $pin] connect [find_net $net]
}

# new data for the changed registers, keeping the nets they leave for the sweep below
set left {}
foreach item $eco_rewired {
  lassign $item name pin net
  set term [[$block findInst $name] findITerm $pin]
  lappend left [[$term getNet] getName]
  $term disconnect
  $term connect [find_net $net]
}

# new scan flip-flops: scan enable from a changed register of their unit, scan input from their own output
foreach name $registers {
  set inst [$block findInst $name]
  set unit [join [lrange [split $name .] 0 end-1] .]
  set neighbour ""
  foreach item $eco_rewired {
    if {[string match $unit.* [lindex $item 0]]} {
      set neighbour [$block findInst [lindex $item 0]]
      break
    }
  }
  if {$neighbour eq ""} {
    error "eco: no changed register in $unit for the scan enable of $name"
  }
  [$inst findITerm SE] connect [[$neighbour findITerm SE] getNet]
  [$inst findITerm SI] connect [[$inst findITerm QN] getNet]
}

# logic that only the old data inputs read
# The nets go by name, because one net can be queued twice and be destroyed by the first visit.
while {[llength $left]} {
  set net [$block findNet [lindex $left 0]]
  set left [lrange $left 1 end]
  if {$net eq "NULL"} continue
  set driver ""
  set loads 0
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      set driver [$term getInst]
    } else {
      incr loads
    }
  }
  if {$loads || [llength [$net getBTerms]] || $driver eq "" || [[$driver getMaster] isSequential]} continue

  # a cell with a second output, such as a full adder, goes only when that output is unread too
  set outputs {}
  set read 0
  foreach term [$driver getITerms] {
    set other [$term getNet]
    if {![$term isOutputSignal] || $other eq "NULL"} continue
    lappend outputs $other
    if {[llength [$other getITerms]] > 1 || [llength [$other getBTerms]]} {
      set read 1
    }
  }
  if {$read} continue
  foreach term [$driver getITerms] {
    if {[$term isInputSignal] && [$term getNet] ne "NULL"} {
      lappend left [[$term getNet] getName]
    }
  }
  odb::dbInst_destroy $driver
  foreach other $outputs {
    odb::dbNet_destroy $other
  }
}

# New cells go to the median of the cells they connect to, in three passes for chains of new cells. Nets
# with many pins are left out, so that an enable that spans the unit does not pull a cell away from its
# neighbours.
proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
proc median {values} {
  set sorted [lsort -integer $values]
  lindex $sorted [expr {[llength $sorted] / 2}]
}
set local_pins 8
for {set pass 0} {$pass < 3} {incr pass} {
  foreach inst $added {
    set xs {}
    set ys {}
    foreach term [$inst getITerms] {
      set net [$term getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [$net getName] eq "core_clk"} continue
      if {[llength [$net getITerms]] > $local_pins} continue
      foreach other [$net getITerms] {
        set peer [$other getInst]
        if {$peer eq $inst || [$peer getPlacementStatus] eq "NONE"} continue
        lassign [centre $peer] x y
        lappend xs $x
        lappend ys $y
      }
    }
    if {![llength $xs]} continue
    $inst setLocation [median $xs] [median $ys]
    $inst setPlacementStatus PLACED
  }
}
foreach inst $added {
  if {[$inst getPlacementStatus] eq "NONE"} {
    error "eco: [$inst getName] has no placed neighbour"
  }
}
# The placed cells are held while the new ones are legalized into free sites near them, so that none of
# them moves. Their own status comes back afterwards.
set held {}
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus FIRM
    lappend held $inst
  }
}
global_connect
detailed_placement

# Slew, load and setup of the new logic. The placed cells are marked untouchable, so the repairs size
# and buffer only the new cells and nets. The new cells come from synthesis at small drive and without
# layout repair, and they miss setup on the long wires to the configuration without the setup repair.
foreach inst $held {
  $inst setDoNotTouch 1
}
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin 0 -skip_gate_cloning -skip_pin_swap
global_connect
detailed_placement
foreach inst $held {
  $inst setDoNotTouch 0
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# cells added, removed and moved, against the placed database
set now [dict create]
foreach inst [$block getInsts] {
  dict set now [$inst getName] [list {*}[$inst getLocation] [$inst getOrient]]
}
set moved 0
set gone 0
dict for {name place} $before {
  if {![dict exists $now $name]} {
    incr gone
  } elseif {[dict get $now $name] ne $place} {
    incr moved
  }
}
set new_cells [expr {[dict size $now] - [dict size $before] + $gone}]
set counts [open $results_dir/eco1_cells.txt w]
puts $counts "added $new_cells"
puts $counts "added_by_repair [expr {$new_cells - [llength $added]}]"
puts $counts "new_registers [llength $registers]"
puts $counts "removed $gone"
puts $counts "moved $moved"
puts $counts "rewired_registers [llength $eco_rewired]"
puts $counts "renamed_registers [llength $eco_renamed]"
close $counts

# registers named as the synthesis of the changed RTL names them
foreach item $eco_renamed {
  lassign $item old new
  [$block findInst $old] rename $new
}

estimate_parasitics -placement
eco1_report $results_dir/eco1_after.rpt $results_dir/eco1_after_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $results_dir/eco1_after_limits.rpt
save_stage 5_place_eco
write_verilog -remove_cells {TAPCELL_*} $results_dir/5_place_eco.v
