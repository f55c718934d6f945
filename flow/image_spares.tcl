source [file join [file dirname [info script]] settings.tcl]

foreach lef [list $tech_lef {*}$cell_lefs {*}$macro_lefs] { read_lef $lef }
read_def $::env(LAYOUT_IMAGE_DEF)

# the spare islands in yellow, and the gates and nets of a metal change over them in red
proc draw_spares {} {
  gui::set_display_controls "Layers/*" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Instances/StdCells/*" visible false
  gui::set_display_controls "Misc/Instances/Pins" visible false
  gui::set_display_controls "Misc/Instances/Names" visible false
  select -type Inst -name spare_* -highlight 3
  if {[info exists ::env(LAYOUT_IMAGE_CHANGE)]} {
    foreach line [split [exec cat $::env(LAYOUT_IMAGE_CHANGE)] \n] {
      if {[lindex $line 0] eq "spare_gate"} {
        select -type Inst -name [lindex $line 2] -highlight 0
      }
    }
    select -type Net -name metal_* -highlight 0
  }
  gui::clear_selections
  save_image -width 800 $::env(LAYOUT_IMAGE)
}
gui::show draw_spares false
