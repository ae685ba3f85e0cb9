# Placed layout and congestion as pictures, from the DEF and the placement's global route report

# The viewer keeps running after an error, so every error ends the run
if {[catch {
  source [file dirname [file normalize [info script]]]/settings/kit.tcl
  read_lef $tech_lef
  foreach lef $cell_lefs {
    read_lef $lef
  }
  read_def $::env(DEF)

  # The viewer has no window here, so each picture names its area; below about
  # 4.5 pixels a micron the viewer leaves out the cells
  set die [[ord::get_db_block] getDieArea]
  set area [list 0 0 [expr {[$die xMax] / 1000.0}] [expr {[$die yMax] / 1000.0}]]

  gui::set_display_controls "Nets/*" visible false
  foreach layer {M8 M9 V7 V8} {
    gui::set_display_controls "Layers/$layer" visible false
  }
  save_image -area $area -width 800 $::env(IMAGE_DIR)/place.png

  # Gcells over capacity in the global route, over the banks and cell outlines
  set category [odb::dbMarkerCategory_fromTR [[ord::get_db] getChip] congestion $::env(CONGESTION)]
  gui::select_marker_category $category
  gui::set_display_controls "Layers/*" visible false
  gui::set_display_controls "Instances/StdCells/*" visible false
  save_image -area $area -width 640 $::env(IMAGE_DIR)/congestion.png
} message]} {
  puts "pictures: $message"
}
exit
