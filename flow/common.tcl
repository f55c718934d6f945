source [file join [file dirname [info script]] settings.tcl]

proc read_libraries {} {
  foreach lef [list $::tech_lef {*}$::cell_lefs {*}$::macro_lefs] { read_lef $lef }
  foreach lib [list {*}$::slow_libs {*}$::macro_libs] { read_liberty $lib }
}

# Warnings while the constraints are read mean an object that matches nothing or a line that was dropped.
proc read_constraints {} {
  set log $::results_dir/sdc_read.log
  log_begin $log
  read_sdc $::sdc_file
  log_end
  set channel [open $log]
  set dropped [regexp -all -line -inline {^\[(?:WARNING|ERROR) STA-.*$} [read $channel]]
  close $channel
  if {[llength $dropped]} {
    error "constraints: [llength $dropped] lines matched nothing or were dropped:\n[join $dropped \n]"
  }
}

proc load_stage {stage} {
  read_libraries
  read_db $::results_dir/$stage.odb
  read_constraints
}

proc save_stage {stage} {
  write_db $::results_dir/$stage.odb
  write_def $::results_dir/$stage.def
}

# Spare cells are fixed in two steps. The repair after the clock tree moves cells off the rails that sag
# most, which took a spare flip-flop 3.5 um out of its island and spread one island's gates beyond 3 um,
# but with the gates fixed before the tree is built the core tree came out about 60 ps later. The
# flip-flops are fixed after detailed placement, the gates once the tree is legalized.
proc fix_spares {pattern} {
  set fixed 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [$inst getName]]} {
      $inst setPlacementStatus FIRM
      incr fixed
    }
  }
  puts "spare cells: $fixed cells of $pattern fixed in place"
}

proc macros_of {master pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found
}

proc um {value} {
  expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}
}
