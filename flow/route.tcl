# Global route, repair on the routes, antennas, detailed route

source [file dirname [file normalize [info script]]]/backend.tcl
source $flow_dir/settings/route.tcl
load_corners $::env(CTS_DB)
set_thread_count $route_threads
set reports $::env(STAGE_DIR)
set_routing_layers -signal $signal_layers -clock $clock_layers

# Constraints, with the clocks as built
set ::clock_tree_built 1
read_constraints

# Global route
file delete $reports/congestion.rpt
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $reports/congestion.rpt -allow_congestion -verbose

# Repair on the global routes
estimate_parasitics -global_routing
global_route -start_incremental
repair_design_with_test_controls $route_slew_margin
repair_timing -setup -setup_margin $route_setup_margin
repair_timing -hold -hold_margin $route_hold_margin
detailed_placement
global_connect
global_route -end_incremental

# Global route again from scratch: the incremental update leaves the
# repaired areas with more overflow than a full route does
file delete $reports/congestion.rpt
global_route -congestion_report_file $reports/congestion.rpt -allow_congestion -verbose
estimate_parasitics -global_routing

set overflow [congestion_overflow $reports/congestion.rpt]
set figures [timing_figures]
write_summary $reports/global_summary.txt [concat [list overflow_tracks $overflow] $figures [design_figures]]
save_stage global_route

# Detailed routing starts only from a clean global route with setup nearly
# met, unless the open items list the miss
if {$overflow > $route_max_overflow && ![pending_listed route_overflow_tracks]} {
  error "route: global route overflows on $overflow tracks; detailed routing not started"
}
if {[dict get $figures setup_wns_ss_ps] < $route_start_wns && ![pending_listed route_setup_wns_ss_ps]} {
  error "route: setup misses by [dict get $figures setup_wns_ss_ps] ps at global route; detailed routing not started"
}

# Antennas, where the technology has rules
if {[has_antenna_rules]} {
  repair_antennas
  check_antennas -report_file $reports/antenna.rpt
}

# Detailed route
detailed_route -output_drc $reports/drc.rpt -droute_end_iter $route_end_iteration -verbose 1
global_connect
save_stage route

# Figures on extracted parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $reports/route.spef
foreach corner {slow fast} {
  read_spef -corner $corner $reports/route.spef
}
report_checks -path_delay max -scenes slow -group_path_count 10 -fields {slew cap fanout} -digits 1 > $reports/setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 10 -fields {slew cap fanout} -digits 1 > $reports/hold.rpt
check_setup -verbose > $reports/check_setup.rpt
write_summary $reports/summary.txt [concat \
  [list overflow_tracks $overflow] [drc_figures $reports/drc.rpt] [list unrouted_nets [unrouted_nets]] \
  [timing_figures] \
  [unconstrained_figures $reports/unconstrained.rpt] [list illegal_macros [illegal_macros] broken_supplies [broken_supplies]] \
  [list wire_length_um [wire_length_um]] [design_figures]]
