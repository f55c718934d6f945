# Follows each chain back from its scan_out port to its scan_in port through buffers, inverters and scan
# flip-flops, and writes one line a chain. A scan flip-flop drives the next stage from QN, so it counts as an
# inversion.
proc trace_scan_chains {chain_count file_name} {
  set block [ord::get_db_block]
  set report [open $file_name w]
  puts $report [format "%-5s %-8s %6s %-60s %-60s %s" chain clock length first last inversions]
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    set flops {}
    set inversions 0
    while {1} {
      if {[lsearch -exact [lmap term [$net getBTerms] { $term getName }] "scan_in\[$chain\]"] >= 0} break
      set drivers [lmap term [$net getITerms] { expr {[$term isOutputSignal] ? $term : [continue]} }]
      if {[llength $drivers] != 1} {
        error "scan trace: chain $chain reaches net [$net getName] with [llength $drivers] drivers"
      }
      set inst [[lindex $drivers 0] getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^SDF[HL]x} $master]} {
        lappend flops [$inst getName]
        incr inversions
        set input SI
      } elseif {[regexp {^(INV|CKINV)} $master]} {
        incr inversions
        set input A
      } elseif {[regexp {^(BUF|HB|CKBUF)} $master]} {
        set input A
      } else {
        error "scan trace: chain $chain passes [$inst getName] ($master)"
      }
      set net [[$inst findITerm $input] getNet]
      if {$net eq "NULL"} {
        error "scan trace: chain $chain ends at an open [$inst getName]/$input"
      }
    }
    set clock [lindex [chain_clock [lindex $flops 0]] 0]
    puts $report [format "%-5d %-8s %6d %-60s %-60s %d" $chain $clock [llength $flops] \
      [lindex $flops end] [lindex $flops 0] $inversions]
  }
  close $report
}

# the clock port behind a register's clock pin, through the tree's buffers and inverters and the clock gates
proc chain_clock {name} {
  set inst [[ord::get_db_block] findInst $name]
  set net [[$inst findITerm CLK] getNet]
  while {![llength [$net getBTerms]]} {
    set driver [lmap term [$net getITerms] { expr {[$term isOutputSignal] ? $term : [continue]} }]
    set inst [[lindex $driver 0] getInst]
    set input [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]
    set net [[$inst findITerm $input] getNet]
  }
  list [[lindex [$net getBTerms] 0] getName] $inst
}
