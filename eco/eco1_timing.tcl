# slack of the loops and of the allocator's cap and nominal registers at the slow corner
set eco1_paths {
  encoder_budget_loop *u_enc*u_budget*carry_q*
  decoder_budget_loop *u_dec*u_parser*carry*
  decoder_pointer_loop *u_dec*u_parser*offset*
  encoder_cap_register u_enc.u_allocator.cap_q*
  decoder_cap_register u_dec.u_allocator.cap_q*
  encoder_nominal_register *u_enc*u_allocator*nominal_q*
  decoder_nominal_register *u_dec*u_allocator*nominal_q*
  encoder_nominal_after_register *u_enc*u_allocator*nominal_after_q*
  decoder_nominal_after_register *u_dec*u_allocator*nominal_after_q*
  encoder_zero_flags *u_enc*u_allocator*_zero_q*
  decoder_zero_flags *u_dec*u_allocator*_zero_q*
}

proc eco1_report {report_file paths_file} {
  set report [open $report_file w]
  puts $report [format "setup wns %.1f ps, tns %.1f ps" [sta::worst_slack -max] [sta::total_negative_slack -max]]
  set paths [open $paths_file w]
  foreach {name pattern} $::eco1_paths {
    set cells [get_cells -quiet $pattern]
    if {![llength $cells]} {
      puts $report "$name none"
      continue
    }
    set pins [get_pins -of_objects $cells -filter "direction == input"]
    set path [lindex [find_timing_paths -to $pins -path_delay max -sort_by_slack] 0]
    puts $report [format "%s slack %.1f ps, to %s" $name [sta::time_sta_ui [$path slack]] [get_full_name [$path pin]]]
    puts $paths "== $name"
    close $paths
    report_checks -to $pins -path_delay max -fields {fanout cap slew} -digits 1 >> $paths_file
    set paths [open $paths_file a]
  }
  close $paths
  close $report
}
