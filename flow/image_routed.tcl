source [file join [file dirname [info script]] settings.tcl]

foreach lef [list $tech_lef {*}$cell_lefs {*}$macro_lefs] { read_lef $lef }
read_def $::env(LAYOUT_IMAGE_DEF)

# signal wires on M2 to M7 over the macros, without the grid and the cells
proc draw_routes {} {
  gui::set_display_controls "Layers/*" visible false
  foreach layer {M2 M3 M4 M5 M6 M7} {
    gui::set_display_controls "Layers/$layer" visible true
  }
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Instances/*" visible false
  gui::set_display_controls "Instances/Macro" visible true
  gui::set_display_controls "Misc/Instances/Pins" visible false
  gui::set_display_controls "Misc/Instances/Names" visible false
  save_image -width 600 $::env(LAYOUT_IMAGE)
}
gui::show draw_routes false
