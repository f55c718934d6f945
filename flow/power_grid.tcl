source [file join [file dirname [info script]] common.tcl]

# options that only the layout tool at hand takes
set grid_options {}
if {[info exists ::env(LAYOUT_HOOKS)]} {
  source $::env(LAYOUT_HOOKS)
}

load_stage 2_scan

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails on M1 and M2, joined to the M9 straps by via stacks
define_pdn_grid -name core -voltage_domains CORE -starts_with POWER -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M9 -width $m9_width -pitch $m9_pitch -offset $m9_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M9} -cut_pitch $stack_cut_pitch -max_columns $stack_columns

# M8 mesh across the M9 straps; each strap lies on a rail of its own net and is narrow enough to
# clear the opposite net's rails, so the stacks pass it. It is a grid of its own because the strap
# builder takes M8 over the rails for a short. Its own M8-M9 arrays also feed the SRAMs, where the
# core's stacks stop at the halo.
define_pdn_grid -name mesh -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid mesh -layer M8 -width $m8_width -pitch $m8_pitch -spacing $m8_spacing -offset $m8_offset
add_pdn_connect -grid mesh -layers {M8 M9} -cut_pitch $top_cut_pitch

# SRAMs: M5 straps across their M4 supply pins, stacked up to the M8 mesh
define_pdn_grid -name sram -macro -cells {fakeram.* fakeregfile.*} -voltage_domains CORE \
  -halo [list $macro_halo_x $macro_halo_y]
add_pdn_stripe -grid sram -layer M5 -width $sram_strap_width -pitch $sram_strap_pitch -offset $sram_strap_offset
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M8} -cut_pitch $stack_cut_pitch

# A rail that ends at a macro or the core's edge more than half a strap pitch past its last stack is fed
# from one side only; grid_options may ask for a short strap at such ends.
pdngen {*}$grid_options -failed_via_report $results_dir/3_grid_failed_vias.rpt

# Under each mesh strap a core stack and the mesh's own array both put V8 cuts on the M8/M9
# crossing, 17 nm apart. The stack's V8 (a single row of cuts, where the mesh's array has two or
# three) is removed there, so the stack ends on the mesh strap and the crossing keeps one array.
foreach net {VDD VSS} {
  set mesh_arrays [dict create]
  set stack_arrays {}
  foreach wire [[[ord::get_db_block] findNet $net] getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia] || [$box getBlockVia] eq "NULL" || [[[$box getBlockVia] getBottomLayer] getName] ne "M8"} {
        continue
      }
      if {[[[$box getBlockVia] getViaParams] getNumCutRows] > 1} {
        dict lappend mesh_arrays [expr {[$box xMin] / [um 1]}] [$box getBox]
      } else {
        lappend stack_arrays $box
      }
    }
  }
  set removed 0
  foreach box $stack_arrays {
    set column [expr {[$box xMin] / [um 1]}]
    foreach key [list [expr {$column - 1}] $column [expr {$column + 1}]] {
      if {![dict exists $mesh_arrays $key]} {
        continue
      }
      if {[llength [lmap rect [dict get $mesh_arrays $key] { expr {[$rect overlaps [$box getBox]] ? 1 : [continue]} }]]} {
        odb::dbSBox_destroy $box
        incr removed
        break
      }
    }
  }
  puts "grid: $removed of [llength $stack_arrays] $net stack arrays on M8/M9 give way to the mesh's"
}

check_power_grid -net VDD
check_power_grid -net VSS

# bump sites on the M9 straps at the bump pitch in both directions; VSS sits half a pitch up and on
# the VSS strap nearest half a pitch over, so the two rails form a checkerboard
# Only straps over nine tenths of the core's height count: the short straps at rail ends carry no bump.
proc vertical_straps {net} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set least [expr {[[[ord::get_db_block] getCoreArea] dy] * 0.9}]
  set straps {}
  foreach wire [[[ord::get_db_block] findNet $net] getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M9" && [$box getDY] > [$box getDX] && [$box getDY] > $least} {
        lappend straps [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
          [expr {[$box yMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
      }
    }
  }
  return $straps
}

# A bump feeds its strap along the pad, but only as far as the strap reaches, so each site is written
# with the pad's span clipped to the strap's ends.
set strap_centres {}
set strap_reach {}
foreach net {VDD VSS} {
  set straps [vertical_straps $net]
  dict set strap_centres $net [lsort -real -unique [lmap strap $straps { lindex $strap 0 }]]
  dict set strap_reach $net [list [tcl::mathfunc::max {*}[lmap strap $straps { lindex $strap 1 }]] \
    [tcl::mathfunc::min {*}[lmap strap $straps { lindex $strap 2 }]]]
}
set power_straps [dict get $strap_centres VDD]
set ground_straps [dict get $strap_centres VSS]

set core [[ord::get_db_block] getCoreArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set first_column [lindex $power_straps 0]
set half [expr {$bump_pitch / 2}]
set ground_shift $bump_pitch
foreach centre $ground_straps {
  if {abs($centre - $first_column - $half) < abs($ground_shift - $half)} {
    set ground_shift [expr {$centre - $first_column}]
  }
}

set sites [open $results_dir/bump_sites.txt w]
foreach net {VDD VSS} straps [list $power_straps $ground_straps] shift [list 0.0 $ground_shift] rise [list 0.0 $half] {
  lassign [dict get $strap_reach $net] reach_low reach_high
  for {set x [expr {$first_column + $shift}]} {$x < [$core xMax] / double($dbu)} {set x [expr {$x + $bump_pitch}]} {
    if {![llength [lmap centre $straps { expr {abs($centre - $x) < 0.01 ? 1 : [continue]} }]]} {
      error "grid: no $net strap under the bump column at $x um"
    }
    for {set y [expr {[$core yMin] / double($dbu) + $bump_pitch / 4 + $rise}]} {$y < [$core yMax] / double($dbu)} {set y [expr {$y + $bump_pitch}]} {
      set pad_low [expr {max($y - $bump_pad / 2, $reach_low)}]
      set pad_high [expr {min($y + $bump_pad / 2, $reach_high)}]
      puts $sites [format "%s M9 %.3f %.3f %.3f" $net $x $pad_low $pad_high]
    }
  }
}
close $sites

save_stage 3_grid
