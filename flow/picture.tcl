# Layout picture of the final DEF for the README

source [file dirname [file normalize [info script]]]/settings/kit.tcl
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_def $::env(DEF)

# Cells, macros and the clock trees; signal wires and the supply straps
# would cover the rest at this size
set die [[ord::get_db_block] getDieArea]
set area [list 0 0 [expr {[$die xMax] / 1000.0}] [expr {[$die yMax] / 1000.0}]]
gui::fit
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Nets/Clock" visible true
foreach layer {M8 M9 V7 V8} {
  gui::set_display_controls "Layers/$layer" visible false
}
save_image -area $area -width $::env(IMAGE_WIDTH) $::env(IMAGE)
exit
