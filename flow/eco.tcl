# Scripted ECO on the routed database: timing repair of the last misses on
# extracted parasitics, then an incremental route of what changed

source [file dirname [file normalize [info script]]]/backend.tcl
source $flow_dir/settings/route.tcl
source $flow_dir/settings/finish.tcl
load_corners $::env(ROUTED_DB)
set_thread_count $route_threads
set reports $::env(STAGE_DIR)
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set ::clock_tree_built 1
read_constraints
foreach corner {slow fast} {
  read_spef -corner $corner $::env(ROUTED_SPEF)
}

set before [concat [timing_figures] [list limit_violations [limit_violations]]]
write_summary $reports/eco_before.txt $before

# Repair only where the routed design misses. Slew and load come first, with
# the test controls free, since the scan enable tree is held by case analysis.
if {[dict get $before setup_wns_ss_ps] < 0 || [dict get $before hold_wns_ff_ps] < 0
    || [dict get $before limit_violations] > 0} {
  global_route -start_incremental
  if {[dict get $before limit_violations] > 0} {
    repair_design_with_test_controls $eco_slew_margin
  }
  if {[dict get $before setup_wns_ss_ps] < 0} {
    repair_timing -setup -setup_margin $route_setup_margin
  }
  if {[dict get $before hold_wns_ff_ps] < 0} {
    repair_timing -hold -hold_margin $route_hold_margin
  }
  detailed_placement
  global_connect
  global_route -end_incremental
  detailed_route -output_drc $reports/eco_drc.rpt -droute_end_iter $route_end_iteration -verbose 1
  global_connect

  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $reports/eco.spef
  foreach corner {slow fast} {
    read_spef -corner $corner $reports/eco.spef
  }
} else {
  file copy -force $::env(ROUTED_SPEF) $reports/eco.spef
}

save_stage eco
write_verilog -remove_cells $physical_cells $reports/$::env(TOP).v
write_summary $reports/eco_after.txt [concat [timing_figures] [list limit_violations [limit_violations]]]
