source [file join [file dirname [info script]] common.tcl]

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
# builder takes M8 over the rails for a short.
define_pdn_grid -name mesh -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid mesh -layer M8 -width $m8_width -pitch $m8_pitch -spacing $m8_spacing -offset $m8_offset
add_pdn_connect -grid mesh -layers {M8 M9} -cut_pitch $top_cut_pitch

# SRAMs: M5 straps across their M4 supply pins, stacked up to the M8 mesh
define_pdn_grid -name sram -macro -cells {fakeram.* fakeregfile.*} -voltage_domains CORE \
  -halo [list $macro_halo_x $macro_halo_y]
add_pdn_stripe -grid sram -layer M5 -width $sram_strap_width -pitch $sram_strap_pitch -offset $sram_strap_offset
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M8} -cut_pitch $stack_cut_pitch

pdngen -failed_via_report $results_dir/3_grid_failed_vias.rpt
check_power_grid -net VDD
check_power_grid -net VSS

# bump sites over the M9 straps, one rail every bump pitch in both directions, the other rail
# half a pitch away diagonally
set core [[ord::get_db_block] getCoreArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
set sites [open $results_dir/bump_sites.txt w]
foreach net {VDD VSS} shift {0.0 0.5} {
  set x [expr {$core_left + $m9_offset + $shift * $m9_pitch}]
  for {} {$x < $core_right} {set x [expr {$x + $bump_pitch}]} {
    set y [expr {$core_bottom + $bump_pitch / 4 + $shift * $bump_pitch}]
    for {} {$y < $core_top} {set y [expr {$y + $bump_pitch}]} {
      puts $sites [format "%s M9 %.3f %.3f" $net $x $y]
    }
  }
}
close $sites

save_stage 3_grid
