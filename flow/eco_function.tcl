# Functional ECO on the release's final database: the edits that scripts/eco_patch.py
# wrote, placement of the new cells alone, incremental routing of the nets they touch,
# fill, extraction and the final files

source [file dirname [file normalize [info script]]]/backend.tcl
source $flow_dir/settings/route.tcl
source $flow_dir/settings/finish.tcl
source $flow_dir/settings/eco.tcl
load_corners $::env(RELEASE_DB)
set_thread_count $route_threads
set reports $::env(STAGE_DIR)
set top $::env(TOP)
set block [ord::get_db_block]
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set ::clock_tree_built 1
read_constraints
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RELEASE_SPEF)
}
source $::env(EDITS)

# Paths through the changed registers, before
proc report_touched {file} {
  set pins {}
  foreach name $::eco_changed_pins {
    lappend pins [get_pins $name]
  }
  set channel [open $file w]
  foreach {label corner kind} {setup slow max hold fast min} {
    foreach pin $pins {
      set path [find_timing_paths -to $pin -path_delay $kind -scenes $corner]
      set slack [expr {[llength $path] ? [get_property [lindex $path 0] slack] : "none"}]
      puts $channel [format "%-6s %-44s %s" $label [get_full_name $pin] \
          [expr {$slack eq "none" ? $slack : [format %.1f $slack]}]]
    }
  }
  close $channel
  report_checks -to $pins -path_delay max -scenes slow -group_path_count 10 -digits 1 > [file rootname $file].rpt
  report_checks -to $pins -path_delay min -scenes fast -group_path_count 10 -digits 1 >> [file rootname $file].rpt
}

report_touched $reports/paths_before.txt
write_summary $reports/eco_before.txt [concat [timing_figures] [design_figures]]

# Edits. Every net that gains or loses a pin is rerouted.
set new_cells {}
set touched_nets {}

proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "eco: no instance $name"
  }
  return $inst
}

proc find_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    error "eco: no net $name"
  }
  return $net
}

proc eco_net {name} {
  odb::dbNet_create $::block $name
}

proc eco_cell {name master near} {
  set cell [[ord::get_db] findMaster $master]
  if {$cell eq "NULL"} {
    error "eco: no master $master"
  }
  set inst [odb::dbInst_create $::block $cell $name]
  lappend ::new_cells [list $inst $near]
}

proc eco_connect {name pin net_name} {
  set net [find_net $net_name]
  [[find_inst $name] findITerm $pin] connect $net
  dict set ::touched_nets $net_name 1
}

proc eco_reconnect {name pin net_name} {
  set iterm [[find_inst $name] findITerm $pin]
  dict set ::touched_nets [[$iterm getNet] getName] 1
  $iterm disconnect
  $iterm connect [find_net $net_name]
  dict set ::touched_nets $net_name 1
}

proc eco_remove_cell {name} {
  set inst [find_inst $name]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      dict set ::touched_nets [$net getName] 1
    }
  }
  lappend ::removed_cells $name
  odb::dbInst_destroy $inst
}

proc eco_remove_net {name} {
  set net [find_net $name]
  if {[llength [$net getITerms]] || [llength [$net getBTerms]]} {
    error "eco: net $name still has pins"
  }
  dict unset ::touched_nets $name
  odb::dbNet_destroy $net
}

remove_fillers
global_route -start_incremental
set removed_cells {}
eco_apply
global_connect

# New cells go next to what they connect to: a new register beside the register
# that it names, a gate at the centre of its placed neighbours, in rounds until
# every new cell has a place
proc neighbour_centre {inst} {
  set points {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {$other_inst ne $inst && [$other_inst isPlaced]} {
        lappend points [$other_inst getLocation]
      }
    }
    foreach bterm [$net getBTerms] {
      lappend points [box_center [$bterm getBBox]]
    }
  }
  if {![llength $points]} {
    return {}
  }
  set x 0
  set y 0
  foreach point $points {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]
}

set unplaced $new_cells
for {set round 0} {[llength $unplaced] && $round < 10} {incr round} {
  set waiting {}
  foreach entry $unplaced {
    lassign $entry inst near
    if {$near ne ""} {
      set centre [[find_inst $near] getLocation]
    } else {
      set centre [neighbour_centre $inst]
    }
    if {![llength $centre]} {
      lappend waiting $entry
      continue
    }
    $inst setLocation {*}$centre
    $inst setPlacementStatus PLACED
  }
  set unplaced $waiting
}
if {[llength $unplaced]} {
  error "eco: [llength $unplaced] new cells have no placed neighbour"
}

# Only the given cells move: the rest is locked around the legalizer
proc place_only {names} {
  set locked {}
  foreach inst [$::block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $names [$inst getName]] < 0} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}

# Wires of the touched nets are redrawn, then fill and parasitics
proc reroute {} {
  foreach name [dict keys $::touched_nets] {
    set wire [[find_net $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  if {[has_antenna_rules]} {
    repair_antennas
  }
  detailed_route -output_drc $::reports/drc_route.rpt -droute_end_iter $::route_end_iteration -verbose 1
  global_connect
  filler_placement $::fill_cells
  global_connect
  check_placement -verbose
  extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
  write_spef $::reports/$::top.spef
  foreach corner {slow fast} {
    read_spef -corner $corner $::reports/$::top.spef
  }
}

define_process_corner -ext_model_index 0 X
place_only [lmap entry $new_cells { [lindex $entry 0] getName }]
reroute

# Hold on the changed paths: a delay cell goes ahead of each changed register
# input that keeps less than the margin, and the round repeats on new wires.
# Repair over the whole design would also buffer paths that the patch left alone.
proc hold_short_pins {} {
  set short {}
  foreach name $::eco_changed_pins {
    set pin [get_pins $name]
    set path [find_timing_paths -to $pin -path_delay min -scenes fast]
    if {[llength $path] && [get_property [lindex $path 0] slack] < $::eco_hold_margin} {
      lappend short $pin
    }
  }
  return $short
}

set rerouted [dict keys $touched_nets]
for {set round 1} {$round <= $eco_hold_rounds && [llength [hold_short_pins]]} {incr round} {
  set short [hold_short_pins]
  set touched_nets [dict create]
  remove_fillers
  global_route -start_incremental
  set delay_cells {}
  foreach pin $short {
    set net [get_nets -of_objects $pin]
    dict set touched_nets [get_full_name $net] 1
    set index [llength $new_cells]
    set inst [insert_buffer -buffer_cell $eco_hold_cell -load_pins $pin \
        -buffer_name eco_hold_$index -net_name eco_hold_net_$index]
    set db_inst [sta::sta_to_db_inst $inst]
    lappend new_cells [list $db_inst {}]
    lappend delay_cells [$db_inst getName]
    foreach iterm [$db_inst getITerms] {
      set cell_net [$iterm getNet]
      if {$cell_net ne "NULL" && [$cell_net getSigType] eq "SIGNAL"} {
        dict set touched_nets [$cell_net getName] 1
      }
    }
  }
  place_only $delay_cells
  reroute
  set rerouted [lsort -unique [concat $rerouted [dict keys $touched_nets]]]
}
if {[llength [hold_short_pins]]} {
  error "eco: hold below $eco_hold_margin ps after $eco_hold_rounds rounds at [get_full_name [hold_short_pins]]"
}

write_db $reports/$top.odb
write_def $reports/$top.def
write_verilog -remove_cells $physical_cells $reports/$top.v

# Reports and figures after
report_touched $reports/paths_after.txt
drt::check_drc -output_file $reports/drc.rpt
source $flow_dir/../scripts/clock_report.tcl
clock_report $reports/clock.rpt
report_checks -path_delay max -scenes slow -group_path_count 10 -fields {slew cap fanout} -digits 1 > $reports/setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 10 -fields {slew cap fanout} -digits 1 > $reports/hold.rpt
check_setup -verbose > $reports/check_setup.rpt
set channel [open $reports/rerouted.txt w]
puts $channel [join [lsort $rerouted] \n]
close $channel
write_summary $reports/summary.txt [concat \
  [drc_figures $reports/drc.rpt] [list unrouted_nets [unrouted_nets]] \
  [timing_figures] [list limit_violations [limit_violations]] \
  [unconstrained_figures $reports/unconstrained.rpt] [list illegal_macros [illegal_macros] broken_supplies [broken_supplies]] \
  [list cells_added [llength $new_cells] cells_removed [llength $removed_cells] \
    nets_rerouted [llength $rerouted]] \
  [list wire_length_um [wire_length_um]] [design_figures]]
