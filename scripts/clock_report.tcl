# an error ends the check as a failure
try {
  source [file join [file dirname [info script]] .. flow corners.tcl]
  set layout_dir $results_dir
  set checks_dir $::env(CHECKS_DIR)
  set stage [expr {[info exists ::env(LAYOUT_STAGE)] ? $::env(LAYOUT_STAGE) : "10_final"}]
  # port registers within 5% of the core period of the mean arrival: 53 ps at 1,066.7 ps, or the configuration's own
  set spread_limit [expr {[info exists ::env(CLOCK_SPREAD_LIMIT)] ? $::env(CLOCK_SPREAD_LIMIT) : 53.0}]
  file mkdir $checks_dir

  # typical corner on the final database and its extracted wires
  define_corners typical
  foreach lef [list $tech_lef {*}$cell_lefs {*}$macro_lefs] { read_lef $lef }
  set typical_libs {}
  foreach vt {RVT LVT SLVT} {
    lappend typical_libs {*}[glob $lib_dir/asap7sc7p5t_*_${vt}_TT_nldm_2*.lib*]
  }
  foreach lib [list {*}$typical_libs {*}$macro_libs] { read_liberty -corner typical $lib }
  read_db $layout_dir/$stage.odb
  read_spef -corner typical $layout_dir/$stage.spef

  # the graph is built before the constraints, as in the flow's corners
  sta::worst_slack -max
  set results_dir $checks_dir
  set clock_tree_built 1
  read_constraints
  set_propagated_clock [all_clocks]

  # Planted fault: six buffers in front of the clock pin of the encoder's register behind enc_cmp_valid.
  if {[info exists ::env(CLOCK_REPORT_FAULT)] && $::env(CLOCK_REPORT_FAULT)} {
    set block [ord::get_db_block]
    set registers [get_cells -filter "name =~ u_enc*" -of_objects [get_fanin -to [get_ports enc_cmp_valid] -startpoints_only]]
    if {[llength $registers] != 1} {
      error "clock report: [llength $registers] encoder registers behind enc_cmp_valid"
    }
    set register [get_full_name $registers]
    set clock_pin [[$block findInst $register] findITerm CLK]
    set net [$clock_pin getNet]
    $clock_pin disconnect
    lassign [[$block findInst $register] getLocation] x y
    for {set stage_index 0} {$stage_index < 6} {incr stage_index} {
      set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] "clock_fault_$stage_index"]
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      [$buffer findITerm A] connect $net
      set net [odb::dbNet_create $block "clock_fault_net_$stage_index"]
      [$buffer findITerm Y] connect $net
    }
    $clock_pin connect $net
    puts "clock report: fault planted, six buffers before $register/CLK"
  }

  # The finish stage reports the slow and fast corners with the flow's own procedure, which is run here at the
  # typical corner with its corner list replaced, so that all three are measured alike.
  set body [info body report_clocks]
  set corner_loop "foreach corner {slow fast}"
  if {[string first $corner_loop $body] < 0} {
    error "clock report: the flow's report_clocks has no loop '$corner_loop'"
  }
  proc report_clocks_at {stage corners} [string map [list $corner_loop "foreach corner \$corners"] $body]
  report_clocks_at $stage typical

  # the three corners from the two reports
  set finish_report $layout_dir/${stage}_clocks.rpt
  if {[file mtime $finish_report] < [file mtime $layout_dir/$stage.odb]} {
    error "$finish_report is older than the database"
  }
  set pattern {^(\S+) (\S+): (\d+) registers, insertion ([-\d.]+) ps mean, ([-\d.]+) to ([-\d.]+) ps, skew ([-\d.]+) ps, (\d+) port registers within ([-\d.]+) ps of the mean$}
  set rows [dict create]
  foreach {report corners} [list $finish_report {slow fast} $checks_dir/${stage}_clocks.rpt typical] {
    set channel [open $report]
    foreach line [split [read $channel] \n] {
      if {[regexp $pattern $line -> clock corner registers mean earliest latest skew port_count spread] && $corner in $corners} {
        dict set rows $clock $corner [list $registers $mean $skew $port_count $spread]
      }
    }
    close $channel
  }

  set failed 0
  puts [format "%-9s %-8s %9s %14s %9s %15s %14s" clock corner registers "insertion ps" "skew ps" "port registers" "spread ps"]
  foreach clock {core_clk ring_clk} {
    foreach corner {slow typical fast} {
      if {![dict exists $rows $clock $corner]} {
        puts "clock report: no figures for $clock at the $corner corner"
        set failed 1
        continue
      }
      lassign [dict get $rows $clock $corner] registers mean skew port_count spread
      set over [expr {$spread > $spread_limit}]
      set failed [expr {$failed || $over}]
      puts [format "%-9s %-8s %9d %14.1f %9.1f %15d %14.1f%s" $clock $corner $registers $mean $skew $port_count $spread \
        [expr {$over ? "  FAIL" : ""}]]
    }
  }

  if {$failed} {
    puts "FAIL clock_report: port registers beyond $spread_limit ps of the mean clock arrival, or a corner without figures"
    exit 1
  }
  puts "PASS clock_report: port registers within $spread_limit ps of the mean clock arrival at the slow, typical and fast corners"
  exit 0
} on error message {
  puts "FAIL clock_report could not run: [lindex [split $message \n] 0]"
  exit 1
}
