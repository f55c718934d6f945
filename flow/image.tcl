source [file join [file dirname [info script]] settings.tcl]

foreach lef [list $tech_lef {*}$cell_lefs {*}$macro_lefs] { read_lef $lef }
read_def $::env(LAYOUT_IMAGE_DEF)

# macros and the density of the cells, with the M9 straps faint
proc draw_layout {} {
  gui::set_display_controls "Layers/*" visible false
  gui::set_display_controls "Layers/M9" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Blockages/*" visible true
  gui::set_display_controls "Misc/Instances/Pins" visible false
  gui::set_display_controls "Misc/Instances/Names" visible false
  gui::set_display_controls "Heat Maps/Placement Density" visible true
  gui::set_heatmap Placement GridX 5
  gui::set_heatmap Placement GridY 5
  save_image -width 800 $::env(LAYOUT_IMAGE)
}
gui::show draw_layout false
