# Fill, final database, DEF, netlist and parasitics

source [file dirname [file normalize [info script]]]/backend.tcl
source $flow_dir/settings/finish.tcl
load_corners $::env(ROUTED_DB)
set_thread_count $finish_threads
set reports $::env(STAGE_DIR)
set top $::env(TOP)

set ::clock_tree_built 1
read_constraints

# Fill
filler_placement $fill_cells
global_connect
check_placement -verbose

# Final database and hand-off files
write_db $reports/$top.odb
write_def $reports/$top.def
write_verilog -remove_cells $physical_cells $reports/$top.v

# Parasitics as the flow sees them
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $reports/$top.spef
foreach corner {slow fast} {
  read_spef -corner $corner $reports/$top.spef
}

# Reports
drt::check_drc -output_file $reports/drc.rpt
source $flow_dir/../scripts/clock_report.tcl
clock_report $reports/clock.rpt
report_checks -path_delay max -scenes slow -group_path_count 10 -fields {slew cap fanout} -digits 1 > $reports/setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 10 -fields {slew cap fanout} -digits 1 > $reports/hold.rpt
check_setup -verbose > $reports/check_setup.rpt
write_summary $reports/summary.txt [concat \
  [drc_figures $reports/drc.rpt] [list unrouted_nets [unrouted_nets]] \
  [timing_figures] \
  [unconstrained_figures $reports/unconstrained.rpt] [list illegal_macros [illegal_macros] broken_supplies [broken_supplies]] \
  [list wire_length_um [wire_length_um]] [design_figures]]
