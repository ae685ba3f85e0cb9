# Picture of the ECO: the final layout with the cells that the ECO added highlighted,
# cropped to the box around them

# The viewer keeps running after an error, so every error ends the run
if {[catch {
source [file dirname [file normalize [info script]]]/settings/kit.tcl
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_def $::env(DEF)

set block [ord::get_db_block]
set unit [expr {double([$block getDbUnitsPerMicron])}]
set xs {}
set ys {}
foreach name [split [string trim [read [open $::env(CELLS)]]] \n] {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "eco picture: no instance $name"
  }
  lappend xs [expr {[lindex [$inst getLocation] 0] / $unit}]
  lappend ys [expr {[lindex [$inst getLocation] 1] / $unit}]
  gui::highlight_inst $name 0
}
set margin 8.0
set area [list [expr {max(0, [tcl::mathfunc::min {*}$xs] - $margin)}] \
    [expr {max(0, [tcl::mathfunc::min {*}$ys] - $margin)}] \
    [expr {[tcl::mathfunc::max {*}$xs] + $margin}] [expr {[tcl::mathfunc::max {*}$ys] + $margin}]]
gui::set_display_controls "Nets/*" visible false
foreach layer {M8 M9 V7 V8} {
  gui::set_display_controls "Layers/$layer" visible false
}
save_image -area $area -width $::env(IMAGE_WIDTH) $::env(IMAGE)
} message]} {
  puts "eco picture: $message"
}
exit
