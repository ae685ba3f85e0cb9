# Metal-only ECO on the release's final database (release 1.4): each gate of the
# change goes onto the nearest unused spare of its function, found by query, whose
# tie connections are released and whose pins are wired in. No cell is added,
# removed, moved or resized and fill stays as it is; only the nets that change are
# routed again.

source [file dirname [file normalize [info script]]]/backend.tcl
source $flow_dir/settings/route.tcl
source $flow_dir/settings/finish.tcl
source $flow_dir/settings/eco.tcl
load_corners $::env(RELEASE_DB)
set_thread_count $route_threads
set reports $::env(STAGE_DIR)
set top $::env(TOP)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set ::clock_tree_built 1
read_constraints
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RELEASE_SPEF)
}
source $::env(SPARE_PLAN)
source $::env(CHANGE)

proc report_touched {file} {
  set pins [lmap name $::eco_changed_pins { get_pins $name }]
  set channel [open $file w]
  foreach {label corner kind} {setup slow max hold fast min} {
    foreach pin $pins {
      set path [find_timing_paths -to $pin -path_delay $kind -scenes $corner]
      set slack [expr {[llength $path] ? [format %.1f [get_property [lindex $path 0] slack]] : "none"}]
      puts $channel [format "%-6s %-44s %s" $label [get_full_name $pin] $slack]
    }
  }
  close $channel
  report_checks -to $pins -path_delay max -scenes slow -group_path_count 10 -digits 1 > [file rootname $file].rpt
  report_checks -to $pins -path_delay min -scenes fast -group_path_count 10 -digits 1 >> [file rootname $file].rpt
}

report_touched $reports/paths_before.txt
write_summary $reports/eco_before.txt [concat [timing_figures] [design_figures]]

proc find_iterm {reference} {
  lassign [split $reference /] name pin
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "eco: no instance $name"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco: no pin $reference"
  }
  return $iterm
}

# Unused spares by function: a spare cell whose output is on no net
set spare_masters [dict create]
dict for {master function} $spare_functions {
  dict lappend spare_masters $function $master
}
proc unused_spares {function} {
  set found {}
  foreach inst [$::block getInsts] {
    if {![string match spare_* [$inst getName]]
        || [lsearch -exact [dict get $::spare_masters $function] [[$inst getMaster] getName]] < 0} {
      continue
    }
    set used 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set used 1
      }
    }
    if {!$used} {
      lappend found $inst
    }
  }
  return $found
}

# Centre of the cells that a gate connects to
proc pins_centre {references} {
  set x 0.0
  set y 0.0
  foreach reference $references {
    lassign [box_center [[[find_iterm $reference] getInst] getBBox]] px py
    set x [expr {$x + $px}]
    set y [expr {$y + $py}]
  }
  list [expr {$x / [llength $references]}] [expr {$y / [llength $references]}]
}

proc nearest_spare {function point} {
  lassign $point x y
  set best ""
  set best_distance 1e30
  foreach inst [unused_spares $function] {
    lassign [box_center [$inst getBBox]] sx sy
    set distance [expr {hypot($sx - $x, $sy - $y)}]
    if {$distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "eco: no unused spare of function $function"
  }
  list $best [expr {$best_distance / $::dbu}]
}

# A spare's inputs leave their tie net, and it is no longer held
set touched_nets [dict create]
proc release_spare {inst} {
  $inst setDoNotTouch 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      $net setDoNotTouch 0
      dict set ::touched_nets [$net getName] 1
      $iterm disconnect
    }
  }
}

proc connect_pin {iterm net} {
  if {[$iterm getNet] ne "NULL"} {
    dict set ::touched_nets [[$iterm getNet] getName] 1
    $iterm disconnect
  }
  $iterm connect $net
  dict set ::touched_nets [$net getName] 1
}

global_route -start_incremental

# The change, gate by gate
set mapped {}
foreach {gate function inputs loads} $change_gates {
  set references [concat [dict values $inputs] $loads]
  lassign [nearest_spare $function [pins_centre $references]] inst distance
  set sources [dict create]
  dict for {pin reference} $inputs {
    set net [[find_iterm $reference] getNet]
    if {$net eq "NULL"} {
      error "eco: $reference is on no net"
    }
    dict set sources $pin $net
  }
  release_spare $inst
  dict for {pin net} $sources {
    connect_pin [$inst findITerm $pin] $net
  }
  set output [odb::dbNet_create $block ${gate}_net]
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      $iterm connect $output
    }
  }
  dict set touched_nets [$output getName] 1
  foreach reference $loads {
    connect_pin [find_iterm $reference] $output
  }
  lappend mapped [list $gate $function [$inst getName] [[$inst getMaster] getName] [format %.2f $distance]]
}

# Wires of the touched nets are redrawn; fill stays
proc reroute {} {
  foreach name [dict keys $::touched_nets] {
    set net [$::block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  if {[has_antenna_rules]} {
    repair_antennas
  }
  detailed_route -output_drc $::reports/drc_route.rpt -droute_end_iter $::route_end_iteration -verbose 1
  global_connect
  extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
  write_spef $::reports/$::top.spef
  foreach corner {slow fast} {
    read_spef -corner $corner $::reports/$::top.spef
  }
}

define_process_corner -ext_model_index 0 X
reroute
set rerouted [dict keys $touched_nets]

# Hold on the changed paths, with spare delay cells alone: one goes ahead of each
# changed register input that keeps less than the margin, and the round repeats
proc hold_short_pins {} {
  set short {}
  foreach name $::eco_changed_pins {
    set pin [get_pins $name]
    set path [find_timing_paths -to $pin -path_delay min -scenes fast]
    if {[llength $path] && [get_property [lindex $path 0] slack] < $::eco_hold_margin} {
      lappend short $name
    }
  }
  return $short
}

for {set round 1} {$round <= $eco_hold_rounds && [llength [hold_short_pins]]} {incr round} {
  set touched_nets [dict create]
  global_route -start_incremental
  foreach name [hold_short_pins] {
    set iterm [find_iterm $name]
    lassign [nearest_spare hold [pins_centre [list $name]]] inst distance
    set net [$iterm getNet]
    release_spare $inst
    set index [llength $mapped]
    set output [odb::dbNet_create $block eco4_hold_net_$index]
    connect_pin [$inst findITerm A] $net
    [$inst findITerm Y] connect $output
    connect_pin $iterm $output
    lappend mapped [list eco4_hold_$index hold [$inst getName] [[$inst getMaster] getName] [format %.2f $distance]]
  }
  reroute
  set rerouted [lsort -unique [concat $rerouted [dict keys $touched_nets]]]
}
if {[llength [hold_short_pins]]} {
  error "eco: hold below $eco_hold_margin ps after $eco_hold_rounds rounds at [hold_short_pins]"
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
set channel [open $reports/mapped.txt w]
puts $channel [format "%-22s %-8s %-28s %-24s %s" gate function spare master distance_um]
foreach row $mapped {
  puts $channel [format "%-22s %-8s %-28s %-24s %s" {*}$row]
}
close $channel
set channel [open $reports/edits.json w]
set registers [lmap name $eco_changed_pins { string range $name 0 [expr {[string last / $name] - 1}] }]
puts $channel "{\"changed_registers\": \[[join [lmap name [lsort $registers] { format {"%s"} $name }] {, }]\], \"added_registers\": \[\]}"
close $channel
write_summary $reports/summary.txt [concat \
  [drc_figures $reports/drc.rpt] [list unrouted_nets [unrouted_nets]] \
  [timing_figures] [list limit_violations [limit_violations]] \
  [unconstrained_figures $reports/unconstrained.rpt] [list illegal_macros [illegal_macros] broken_supplies [broken_supplies]] \
  [list spares_used [llength $mapped] nets_rerouted [llength $rerouted]] \
  [list wire_length_um [wire_length_um]] [design_figures]]
