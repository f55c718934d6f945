source [file join [file dirname [info script]] settings.tcl]

foreach lef [list $tech_lef {*}$cell_lefs {*}$macro_lefs] { read_lef $lef }
read_def $::env(LAYOUT_IMAGE_DEF)

# cells and macros over the M9 straps, without the lower metals
proc draw_layout {} {
  gui::set_display_controls "Layers/*" visible false
  gui::set_display_controls "Layers/M9" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Blockages/*" visible true
  gui::set_display_controls "Misc/Instances/Pins" visible false
  save_image -width 1200 $::env(LAYOUT_IMAGE)
}
gui::show draw_layout false
