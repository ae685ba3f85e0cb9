# Clock trees for clk, cfg_clk and tck, then setup and hold repair at both corners

source [file dirname [file normalize [info script]]]/backend.tcl
source $flow_dir/settings/cts.tcl
source $flow_dir/../scripts/clock_report.tcl
load_corners $::env(PLACE_DB)
set_thread_count $cts_threads
read_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]
set reports $::env(STAGE_DIR)

# SRAM clock pins off the clock nets
# The tree builder would give the banks a macro tree of their own, clocked well
# ahead of the registers. Each bank joins the register tree after it is built,
# next to the nearest register that shared its clock net.
set banks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set pin [$inst findITerm $bank_clock_pin]
  set registers {}
  foreach load [[$pin getNet] getITerms] {
    set master [[$load getInst] getMaster]
    if {![$master isBlock] && [$master isSequential] && ![string match ICG* [$master getName]]} {
      lappend registers [$load getInst]
    }
  }
  if {![llength $registers]} {
    error "cts: [$inst getName] shares its clock net with no register"
  }
  $pin disconnect
  lappend banks $inst $registers
}

# Tree
set_wire_rc -clock -layer $clock_wire_layer
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -max_skew $clock_max_skew -sink_clustering_size $clock_sink_cluster

# Banks onto the register tree
# The clock pin of a bank loads its net like 50 register clock pins. Each bank
# therefore gets a buffer of its own, fed from the net one level above the
# nearest register's leaf, which arrives about when that leaf does.
foreach {inst registers} $banks {
  set pin [$inst findITerm $bank_clock_pin]
  lassign [box_center [$pin getBBox]] x y
  set best ""
  foreach register $registers {
    lassign [box_center [$register getBBox]] rx ry
    set distance [expr {abs($rx - $x) + abs($ry - $y)}]
    if {$best eq "" || $distance < $best} {
      set best $distance
      set nearest $register
    }
  }
  set feed [[$nearest findITerm CLK] getNet]
  foreach term [$feed getITerms] {
    set driver [$term getInst]
    if {[$term isOutputSignal] && [regexp {^BUF} [[$driver getMaster] getName]]} {
      set feed [[$driver findITerm A] getNet]
    }
  }
  $pin connect $feed
  set buffer [insert_buffer -buffer_cell $bank_clock_buffer -load_pins [get_pins [$inst getName]/$bank_clock_pin] \
    -buffer_name bank_clock -net_name bank_clock -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]]]
  set_dont_touch $buffer
}
detailed_placement
estimate_parasitics -placement

# Port budgets now count from the mean clock arrival
set ::clock_tree_built 1
read_sdc $::env(SDC)
clock_report $reports/clock_tree_built.rpt

# Configuration clock balanced to the core clock
# The cfg_clk tree has about 200 sinks against 14,000 and comes out far
# earlier, so every bit that crosses to clk would need hold padding for the
# difference. A chain of buffers at its root takes it up.
set root [$block findBTerm cfg_clk]
lassign [box_center [$root getBBox]] root_x root_y
set root_location [list [expr {$root_x / 1000.0}] [expr {$root_y / 1000.0}]]
# Each buffer adds one step, and the chain stops within half a step of the target, early
# or late, since a fixed tolerance below it let the last buffer overshoot by nearly a step.
set target [mean_register_latency clk slow]
set latency [mean_register_latency cfg_clk slow]
set step 0.0
set balance_count 0
while {$latency < $target - $step / 2} {
  if {[incr balance_count] > $balance_buffers_max} {
    error "cts: cfg_clk still early after $balance_buffers_max delay buffers"
  }
  set delay [insert_buffer -net [get_nets -of_objects [get_ports cfg_clk]] -buffer_cell $balance_buffer \
    -buffer_name cfg_clk_delay -net_name cfg_clk_delayed -location $root_location]
  set_dont_touch $delay
  detailed_placement
  estimate_parasitics -placement
  set previous $latency
  set latency [mean_register_latency cfg_clk slow]
  set step [expr {$latency - $previous}]
}
puts [format "cts: cfg_clk at %.1f ps against clk's %.1f ps after %d delay buffers of %.1f ps" \
  $latency $target $balance_count $step]

# Slew and load
estimate_parasitics -placement
repair_design_with_test_controls $cts_slew_margin

# Setup, then hold with a margin, at both corners
repair_timing -setup -setup_margin $cts_setup_margin
repair_timing -hold -hold_margin $cts_hold_margin
detailed_placement
global_connect
check_placement -verbose

save_stage cts

# Reports
estimate_parasitics -placement
clock_report $reports/clock.rpt
report_checks -path_delay max -scenes slow -group_path_count 10 -fields {slew cap fanout} -digits 1 > $reports/setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 10 -fields {slew cap fanout} -digits 1 > $reports/hold.rpt
check_setup -verbose > $reports/check_setup.rpt
set scan_enable {}
foreach {name value} [buffer_tree scan_en] {
  lappend scan_enable scan_en_$name $value
}
write_summary $reports/summary.txt [concat [timing_figures] [design_figures] $scan_enable]
