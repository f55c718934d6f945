# south edge: the four buses in the fabric's order, control pins first, then data from bit 0 up
proc bus_bits {name} {
  set bits {}
  while {[[ord::get_db_block] findBTerm "$name\[[llength $bits]\]"] ne "NULL"} {
    lappend bits "$name\[[llength $bits]\]"
  }
  return $bits
}

set south_pins {}
foreach group $bus_groups {
  lappend south_pins ${group}_valid ${group}_ready ${group}_sof ${group}_eol {*}[bus_bits ${group}_data]
}
set south_pitch [expr {$core_width / [llength $south_pins]}]
puts [format "pins: %d on the south edge at %.3f um, %.3f um on each of %s" \
  [llength $south_pins] $south_pitch [expr {$south_pitch * [llength $bus_pin_layers]}] $bus_pin_layers]
set index 0
foreach pin $south_pins {
  set layer [lindex $bus_pin_layers [expr {$index % [llength $bus_pin_layers]}]]
  place_pin -pin_name $pin -layer $layer -force_to_die_boundary \
    -location [list [expr {$core_left + ($index + 0.5) * $south_pitch}] 0]
  incr index
}

# north edge: scan of the encoder half, ring in, clocks and resets, ring out, scan of the decoder half
set north_pins [list {*}[lrange [bus_bits scan_in] 0 7] {*}[lrange [bus_bits scan_out] 0 7] \
  ring_in_valid {*}[bus_bits ring_in_data] ring_rst_n ring_clk core_clk core_rst_n \
  ring_out_valid {*}[bus_bits ring_out_data] test_mode scan_en \
  {*}[lrange [bus_bits scan_in] 8 end] {*}[lrange [bus_bits scan_out] 8 end]]
set north_left [expr {$centre - [llength $north_pins] * $north_pin_pitch / 2}]
set index 0
foreach pin $north_pins {
  set layer [lindex $bus_pin_layers [expr {$index % [llength $bus_pin_layers]}]]
  place_pin -pin_name $pin -layer $layer -force_to_die_boundary \
    -location [list [expr {$north_left + ($index + 0.5) * $north_pin_pitch}] $die_height]
  incr index
}

set unplaced [lmap term [$block getBTerms] { expr {[$term getFirstPinPlacementStatus] eq "NONE" ? [$term getName] : [continue]} }]
if {[llength $unplaced]} {
  error "pins: [llength $unplaced] ports have no place: $unplaced"
}
