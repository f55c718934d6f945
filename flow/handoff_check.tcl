source [file join [file dirname [info script]] settings.tcl]

set handoff_dir $::env(HANDOFF_DIR)
set check $::env(HANDOFF_CHECK)
set log_dir $handoff_dir/logs
file mkdir $log_dir
set failures {}

# Runs a read and counts it a failure if it stops or warns. The logger's output is taken, because the
# timer's own log leaves out its warnings in this tool.
proc read_checked {log args} {
  utl::teeStringBegin
  set failed [catch {{*}$args} message]
  set output [utl::teeStringEnd]
  set channel [open $log w]
  puts -nonewline $channel $output
  close $channel
  set warnings [regexp -all -line -inline {^\[(?:WARNING|ERROR) .*$} $output]
  if {$failed} {
    lappend ::failures "[lindex $args 0] [file tail [lindex $args end]]: $message"
  } elseif {[llength $warnings]} {
    lappend ::failures "[lindex $args 0] [file tail [lindex $args end]]: [llength $warnings] warnings, such as [lindex $warnings 0]"
  }
  expr {!$failed}
}

proc finish {summary} {
  if {[llength $::failures]} {
    puts "FAIL handoff $::check: [join $::failures {; }]"
    exit 1
  }
  puts "PASS handoff $::check: $summary"
  exit 0
}

# pins of the abstract, as {name direction}, and the obstructions that cover a signal pin on its layer
read_lef $tech_lef
if {![read_checked $log_dir/check_lef.log read_lef $handoff_dir/$design.lef]} {
  finish ""
}
set master [[ord::get_db] findMaster $design]
if {$master eq "NULL"} {
  lappend failures "$design.lef has no macro $design"
  finish ""
}
set lef_pins {}
set covered {}
set obstruction_layers {}
foreach obstruction [$master getObstructions] {
  dict lappend obstruction_layers [[$obstruction getTechLayer] getName] $obstruction
}
foreach term [$master getMTerms] {
  if {[$term getSigType] in {POWER GROUND}} continue
  lappend lef_pins [list [$term getName] [string tolower [$term getIoType]]]
  set shapes 0
  foreach pin [$term getMPins] {
    foreach box [$pin getGeometry] {
      incr shapes
      set layer [[$box getTechLayer] getName]
      if {![dict exists $obstruction_layers $layer]} continue
      foreach obstruction [dict get $obstruction_layers $layer] {
        if {[$obstruction xMin] < [$box xMax] && [$obstruction xMax] > [$box xMin] &&
            [$obstruction yMin] < [$box yMax] && [$obstruction yMax] > [$box yMin]} {
          lappend covered [$term getName]
        }
      }
    }
  }
  if {!$shapes} {
    lappend failures "pin [$term getName] has no shape"
  }
}
set lef_pins [lsort $lef_pins]
if {[llength $covered]} {
  lappend failures "[llength [lsort -unique $covered]] pins under obstructions, such as [lindex $covered 0]"
}
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
  if {![dict exists $obstruction_layers $layer]} {
    lappend failures "no obstruction on $layer"
  }
}

switch $check {
  abstract {
    # each corner's timing model against the abstract
    foreach corner {SS TT FF} {
      set library ${design}_$corner
      if {![read_checked $log_dir/check_$corner.log read_liberty $handoff_dir/$library.lib]} continue
      set cell [get_lib_cells -quiet $library/$design]
      if {![llength $cell]} {
        lappend failures "$library.lib has no cell $design"
        continue
      }
      set lib_pins [lsort [lmap pin [get_lib_pins -of_objects $cell] {
        expr {[$pin is_bus] || [$pin is_pwr_gnd] ? [continue] : [list [$pin name] [get_property $pin direction]]}
      }]]
      if {$lib_pins ne $lef_pins} {
        set missing [lmap pin $lef_pins { expr {$pin in $lib_pins ? [continue] : $pin} }]
        set extra [lmap pin $lib_pins { expr {$pin in $lef_pins ? [continue] : $pin} }]
        lappend failures "$library.lib: [llength $missing] pins of the abstract missing or turned, such as [lindex $missing 0],\
          [llength $extra] pins that it lacks, such as [lindex $extra 0]"
      }
    }
    set units [[[ord::get_db] getTech] getDbUnitsPerMicron]
    finish [format "%s.lef %.3f x %.3f um with %d signal pins, obstructions on %s; the SS, TT and FF models have the same pins" \
      $design [expr {double([$master getWidth]) / $units}] [expr {double([$master getHeight]) / $units}] [llength $lef_pins] \
      [join [lsort [dict keys $obstruction_layers]] " "]]
  }
  default {
    # netlist against the abstract, then the mode's constraints and the parasitics on it at SS
    set mode $check
    foreach lef [list {*}$cell_lefs {*}$macro_lefs] { read_lef $lef }
    foreach lib [list {*}$slow_libs {*}$macro_libs] { read_liberty $lib }
    if {![read_checked $log_dir/check_${mode}_netlist.log read_verilog $handoff_dir/$design.v] ||
        ![read_checked $log_dir/check_${mode}_link.log link_design $design]} {
      finish ""
    }
    set ports [lsort [lmap term [[ord::get_db_block] getBTerms] {
      expr {[$term getSigType] in {POWER GROUND} ? [continue] : [list [$term getName] [string tolower [$term getIoType]]]}
    }]]
    if {$ports ne $lef_pins} {
      lappend failures "$design.v: its [llength $ports] ports differ from the abstract's [llength $lef_pins] pins"
    }
    sta::worst_slack -max
    read_checked $log_dir/check_${mode}_sdc.log read_sdc $handoff_dir/${design}_$mode.sdc
    set_propagated_clock [all_clocks]
    read_checked $log_dir/check_${mode}_spef.log read_spef $handoff_dir/$design.spef
    finish [format "%s.v with %d ports as the abstract, %s_%s.sdc and %s.spef read; at SS setup %.1f ps, hold %.1f ps" \
      $design [llength $ports] $design $mode $design [sta::worst_slack -max] [sta::worst_slack -min]]
  }
}
