source [file join [file dirname [info script]] common.tcl]

read_libraries
read_verilog $netlist
link_design $design
read_constraints

# outline from the synthesized area
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_target [expr {($cell_area + $macro_area) / $target_utilization}]

# the die keeps the aspect ratio, so the core is that much wider than tall
set skew [expr {2.0 * $pin_margin * ($die_aspect - 1.0)}]
set core_height [expr {(-$skew + sqrt($skew * $skew + 4.0 * $die_aspect * $core_target)) / (2.0 * $die_aspect)}]
set core_height [expr {round($core_height / $placement_grid) * $placement_grid}]
set core_width [expr {$die_aspect * ($core_height + 2 * $pin_margin) - 2 * $pin_margin}]
set core_width [expr {round($core_width / $core_width_grid) * $core_width_grid}]

# Since RTL freeze the die area is a sign-off goal, so the core keeps the frozen size whatever a later
# netlist's area gives.
if {[info exists frozen_core_size]} {
  lassign $frozen_core_size core_width core_height
}
set die_width [expr {$core_width + 2 * $pin_margin}]
set die_height [expr {$core_height + 2 * $pin_margin}]
puts [format "floorplan: cells %.1f um2, macros %.1f um2, core %.2f x %.2f um, die %.2f x %.2f um, utilization %.1f%%" \
  $cell_area $macro_area $core_width $core_height $die_width $die_height \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $pin_margin $pin_margin [expr {$pin_margin + $core_width}] [expr {$pin_margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

# macro slots of the encoder half; the decoder takes the mirror image about the centre line
set core_left $pin_margin
set core_bottom $pin_margin
set core_right [expr {$pin_margin + $core_width}]
set core_top [expr {$pin_margin + $core_height}]
set centre [expr {$pin_margin + $core_width / 2}]

proc place_pair {encoder decoder x y orientation} {
  set width [expr {[[$encoder getMaster] getWidth] / double($::dbu)}]
  set mirrored [dict get {R0 MY MY R0} $orientation]
  place_macro -macro_name [$encoder getName] -location [list $x $y] -orientation $orientation
  set x [expr {2 * $::centre - $x - $width}]
  place_macro -macro_name [$decoder getName] -location [list $x $y] -orientation $mirrored
}

# line buffers along the north edge, two facing pairs per half, pins toward the pair's channel
set bank_width [expr {[[[lindex [macros_of fakeram_256x128 *] 0] getMaster] getWidth] / double($dbu)}]
set bank_height [expr {[[[lindex [macros_of fakeram_256x128 *] 0] getMaster] getHeight] / double($dbu)}]
set bank_y [expr {$core_top - $bank_height}]
set bank_slots [list \
  [list $core_left MY] \
  [list [expr {$core_left + $bank_width + $line_buffer_channel}] R0] \
  [list [expr {$core_left + 2 * $bank_width + $line_buffer_channel}] MY] \
  [list [expr {$core_left + 3 * $bank_width + 2 * $line_buffer_channel}] R0]]
foreach bank {0 1 2 3} slot $bank_slots {
  lassign $slot x orientation
  set encoder [macros_of fakeram_256x128 *u_enc*u_line_buffer*u_bank$bank*]
  set decoder [macros_of fakeram_256x128 *u_dec*u_line_buffer*u_bank[expr {3 - $bank}]*]
  place_pair $encoder $decoder $x $bank_y $orientation
}
set row_end [expr {$core_left + 4 * $bank_width + 2 * $line_buffer_channel}]
if {$line_buffer_channel - 2 * $macro_halo_x < $shortest_row} {
  error "floorplan: rows in the line buffer channels would get no taps"
}

# compressed word FIFOs back to back on the centre line, behind the compressed pins
set fifo_master [[lindex [macros_of fakeregfile_128x64 *] 0] getMaster]
set fifo_width [expr {[$fifo_master getWidth] / double($dbu)}]
set fifo_height [expr {[$fifo_master getHeight] / double($dbu)}]

# spend memory under the inner line buffer, pins toward the lanes; it moves in from the row's end
# where the rows between it and the FIFOs would be too short for taps
set spend_master [[lindex [macros_of fakeram7_256x32 *] 0] getMaster]
set spend_width [expr {[$spend_master getWidth] / double($dbu)}]
set spend_height [expr {[$spend_master getHeight] / double($dbu)}]
set spend_right [expr {min($row_end, $centre - $fifo_width - 2 * $macro_halo_x - $shortest_row - $placement_grid)}]
if {$spend_right < $row_end - $bank_width + $spend_width} {
  error "floorplan: core too narrow for the spend memory between line buffer and FIFO"
}
# The spend memory's top supply pin lies 48 nm inside its edge and the bank's bottom pin on its edge, so
# the two would stand closer than the M4 spacing if the macros abutted. The gap is the two halos, which
# leaves no row between them.
set spend_y [expr {$bank_y - $spend_height - 2 * $macro_halo_y}]
place_pair [macros_of fakeram7_256x32 *u_enc*u_spend_memory*] [macros_of fakeram7_256x32 *u_dec*u_spend_memory*] \
  [expr {$spend_right - $spend_width}] $spend_y R0
foreach half {u_low u_high} level {0 1} {
  place_pair [macros_of fakeregfile_128x64 *u_enc*u_fifo*$half*] [macros_of fakeregfile_128x64 *u_dec*u_fifo*$half*] \
    [expr {$centre - $fifo_width}] [expr {$core_bottom + $fifo_floor + $level * $fifo_height}] R0
}

# halos for pin access, and the rows they cut
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    odb::dbBox_create $inst [um $macro_halo_x] [um $macro_halo_y] [um $macro_halo_x] [um $macro_halo_y]
  }
}

# soft blockages over the line buffer channels keep logic out of their mouths
foreach x [list [expr {$core_left + $bank_width}] [expr {$core_left + 3 * $bank_width + $line_buffer_channel}]] {
  foreach left [list $x [expr {2 * $centre - $x - $line_buffer_channel}]] {
    create_blockage -soft -region [list $left $bank_y [expr {$left + $line_buffer_channel}] $core_top]
  }
}

# taps
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo_x -halo_width_y $macro_halo_y

set short_rows [lmap row [$block getRows] { expr {[[$row getBBox] dx] < [um $shortest_row] ? [$row getName] : [continue]} }]
if {[llength $short_rows]} {
  error "floorplan: [llength $short_rows] rows are too short for a tap, such as [lindex $short_rows 0]"
}

source [file join [file dirname [info script]] pins.tcl]

save_stage 1_floorplan
