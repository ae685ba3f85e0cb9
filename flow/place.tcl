# Placement: global, scan stitch, global again, repair, detailed; then timing and congestion

source [file dirname [info script]]/load.tcl
source $flow_dir/settings/place.tcl
source $flow_dir/settings/scan.tcl
source $flow_dir/scan_common.tcl
load_stage $::env(SCAN_DB)
set_thread_count $place_threads

# The mode's constraints carry the clocks, uncertainty and on-chip variation
read_sdc $::env(SDC)
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment

# A buffer at every port that switches; clock ports get their tree instead.
# buffer_ports passes over inputs under case analysis, so the test controls
# are let go for it and the constraints read again after.
unset_case_analysis [get_ports $test_control_ports]
set existing [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  dict set existing [$inst getName] 1
}
buffer_ports -inputs -outputs -buffer_cell $port_buffer
read_sdc $::env(SDC)

# Timing repair removed the buffer of trst_n once, leaving the port on the
# TAP flops' reset pins, so the port buffers are kept from here on.
foreach inst [[ord::get_db_block] getInsts] {
  if {![dict exists $existing [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}

# Source state anchors. Each lane's read gathers one bit of every row, so the rows are held
# in order from west to east, and each lane at its own height, through the first placement,
# and the gathers then run side by side. Left free, the placer can lay the rows out in a
# ring, and the gathers then all meet in its middle.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set anchor_west [$core xMin]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set anchor_west [expr {max($anchor_west, [[$inst getBBox] xMax])}]
  }
}
set row_pitch [expr {$source_state_anchor_width * $dbu / 64}]
set lane_pitch [expr {double([$core dy]) / $anchor_lanes}]
set kinds {row_pending row_active row_trigger}
set anchored {}
foreach inst [$block getInsts] {
  if {![regexp {^u_source_state\.g_row\\?\[([0-9]+)\\?\]\.(.*)$} [$inst getName] -> row rest]} {
    continue
  }
  set y [expr {[$core yMin] + [$core dy] / 2}]
  if {[regexp {^(row_[a-z]+)\\?\[([0-9]+)\\?\]} $rest -> kind lane]} {
    set step [expr {2 * [[$inst getMaster] getHeight]}]
    set y [expr {[$core yMin] + ($lane + 0.5) * $lane_pitch + [lsearch -exact $kinds $kind] * $step}]
  }
  set x [expr {$anchor_west + ($row + 0.5) * $row_pitch}]
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus FIRM
  lappend anchored $inst
}
puts "place: [llength $anchored] source state cells anchored"
if {[llength $anchored] == 0} {
  error "place: no source state cells to anchor"
}

# First placement, for the chains
global_placement -timing_driven -routability_driven -density $place_density -random_seed $place_seed
foreach inst $anchored {
  $inst setPlacementStatus PLACED
}

source $flow_dir/scan_stitch.tcl

# Placement with the chains, lockup latches and scan output buffers
global_placement -incremental -density $place_density -random_seed $place_seed

# Scan enable tree and slew repair; the scan enable is held by case analysis in some modes
estimate_parasitics -placement
set_max_fanout $scan_enable_fanout [current_design]
repair_design -case_ports

detailed_placement

# Setup repair under ideal clocks, then legalize again
repair_timing -setup -setup_margin $setup_margin
detailed_placement
optimize_mirroring
improve_placement -random_seed $place_seed
detailed_placement
check_placement -verbose

save_stage place

# Reports
set reports $::env(STAGE_DIR)
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout input_pins} -digits 1 > $reports/timing.rpt
report_checks -path_delay max -group_path_count 1 -format end > $reports/timing_ends.rpt
report_clock_skew > $reports/skew.rpt
set worst [sta::worst_slack -max]
set total [sta::total_negative_slack -max]
report_design_area > $reports/area.rpt

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cells 0
set physical 0
set slvt 0
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    continue
  }
  if {[string match TAPCELL* [$master getName]]} {
    incr physical
  } else {
    incr cells
    if {[string match *_SL [$master getName]]} {
      incr slvt
    }
  }
}

set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]

# The router writes no report when nothing overflows, so an earlier run's must go first
file delete $reports/congestion.rpt
global_route -allow_congestion -congestion_report_file $reports/congestion.rpt -verbose
set overflowing 0
if {![file exists $reports/congestion.rpt]} {
  close [open $reports/congestion.rpt w]
}
set congestion [open $reports/congestion.rpt]
foreach line [split [read $congestion] \n] {
  if {[string match "violation type:*" $line]} {
    incr overflowing
  }
}
close $congestion

set summary [open $reports/place_summary.txt w]
puts $summary "setup_wns_ps [format %.1f $worst]"
puts $summary "setup_tns_ps [format %.1f $total]"
puts $summary "utilization_pct [format %.1f [expr {100.0 * $area / $core_area}]]"
puts $summary "overflowing_gcells $overflowing"
puts $summary "placed_cells $cells"
puts $summary "tap_and_endcap_cells $physical"
puts $summary "slvt_pct [format %.1f [expr {100.0 * $slvt / $cells}]]"
close $summary
