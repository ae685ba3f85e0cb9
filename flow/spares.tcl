# Spare cells on the filled database. Each cluster of the plan takes the free sites
# nearest its point, found by a query of the rows, the placed cells and the placement
# blockages; fill counts as free. Every placed cell is locked, fill is taken out only
# where a spare goes and made again there, and only the new tie nets are routed.

source [file dirname [file normalize [info script]]]/backend.tcl
source $flow_dir/settings/route.tcl
source $flow_dir/settings/finish.tcl
load_corners $::env(FILLED_DB)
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
  read_spef -corner $corner $::env(FILLED_SPEF)
}
source $::env(SPARE_PLAN)

# A cluster planned at a cell takes that cell's centre as its point, so that it follows
# the placement
set planned {}
foreach {cluster px_um py_um reason} $spare_clusters {
  if {![string is double -strict $px_um]} {
    set anchor [$block findInst $px_um]
    if {$anchor eq "NULL"} {
      error "spares: cluster $cluster is planned at $px_um, which is not in the design"
    }
    lassign [box_center [$anchor getBBox]] x y
    set px_um [format %.2f [expr {double($x) / $dbu}]]
    set py_um [format %.2f [expr {double($y) / $dbu}]]
  }
  lappend planned $cluster $px_um $py_um $reason
}
set spare_clusters $planned
write_summary $reports/spares_before.txt [concat [timing_figures] [design_figures]]

proc is_fill {inst} {
  expr {[lsearch -exact $::fill_cells [[$inst getMaster] getName]] >= 0}
}

# Rows by their lower edge. Rows at one height are split by the banks, so each
# height keeps a list of spans in sites, with the row that holds each span.
set first_row [lindex [$block getRows] 0]
set site_width [[$first_row getSite] getWidth]
set row_height [[$first_row getSite] getHeight]
set row_y0 [lindex [$first_row getOrigin] 1]
foreach row [$block getRows] {
  set row_y0 [expr {min($row_y0, [lindex [$row getOrigin] 1])}]
}
set rows_at [dict create]
foreach row [$block getRows] {
  lassign [$row getOrigin] x y
  if {[$row getSpacing] != $site_width || [[$row getSite] getWidth] != $site_width} {
    error "spares: row [$row getName] has another site pitch"
  }
  set index [expr {($y - $row_y0) / $row_height}]
  dict lappend rows_at $index [list $x [expr {$x + [$row getSiteCount] * $site_width}] [$row getOrient]]
}

# Taken intervals at each row height: every cell but fill, macros, and the hard
# placement blockages
set taken [dict create]
proc take {x0 y0 x1 y1} {
  global row_y0 row_height taken
  set first [expr {max(0, ($y0 - $row_y0) / $row_height)}]
  set last [expr {($y1 - $row_y0 - 1) / $row_height}]
  for {set index $first} {$index <= $last} {incr index} {
    dict lappend taken $index [list $x0 $x1]
  }
}
set fill_at [dict create]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[is_fill $inst]} {
    dict lappend fill_at [expr {([$box yMin] - $row_y0) / $row_height}] $inst
    continue
  }
  take [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    continue
  }
  set box [$blockage getBBox]
  take [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# Free intervals at each row height: each span less what is taken, on the site grid
set free [dict create]
dict for {index spans} $rows_at {
  set busy [lsort -integer -index 0 [expr {[dict exists $taken $index] ? [dict get $taken $index] : {}}]]
  set intervals {}
  foreach span $spans {
    lassign $span start end orient
    set cursor $start
    foreach interval $busy {
      lassign $interval x0 x1
      if {$x1 <= $cursor || $x0 >= $end} {
        continue
      }
      if {$x0 > $cursor} {
        lappend intervals [list $cursor [expr {$start + (($x0 - $start) / $site_width) * $site_width}] $orient]
      }
      set cursor [expr {max($cursor, $start + (($x1 - $start + $site_width - 1) / $site_width) * $site_width)}]
    }
    if {$cursor < $end} {
      lappend intervals [list $cursor $end $orient]
    }
  }
  dict set free $index [lmap interval $intervals { if {[lindex $interval 1] > [lindex $interval 0]} { set interval } else { continue } }]
}

# The free place nearest a point for a cell of the given width: the row height,
# the lower left corner and the row's orientation. Rows within the search
# distance are looked at; the interval that gave the place is cut.
set search_um 16.0
proc nearest_site {px py width} {
  global free row_y0 row_height site_width search_um dbu
  set best {}
  set best_distance 1e30
  set reach [expr {int($search_um * $dbu / $row_height) + 1}]
  set centre_index [expr {int(($py - $row_y0) / $row_height)}]
  for {set index [expr {$centre_index - $reach}]} {$index <= $centre_index + $reach} {incr index} {
    if {![dict exists $free $index]} {
      continue
    }
    set cy [expr {$row_y0 + $index * $row_height + $row_height / 2.0}]
    set position 0
    foreach interval [dict get $free $index] {
      lassign $interval x0 x1 orient
      if {$x1 - $x0 >= $width} {
        set x [expr {$px - $width / 2.0}]
        set x [expr {$x0 + round(($x - $x0) / double($site_width)) * $site_width}]
        set x [expr {max($x0, min($x1 - $width, $x))}]
        set distance [expr {hypot($x + $width / 2.0 - $px, $cy - $py)}]
        if {$distance < $best_distance} {
          set best_distance $distance
          set best [list $index $position $x $orient]
        }
      }
      incr position
    }
  }
  if {![llength $best]} {
    error "spares: no free site within $search_um um of [expr {$px / $dbu}] [expr {$py / $dbu}]"
  }
  lassign $best index position x orient
  set intervals [dict get $free $index]
  lassign [lindex $intervals $position] x0 x1
  set pieces {}
  if {$x > $x0} {
    lappend pieces [list $x0 $x $orient]
  }
  if {$x + $width < $x1} {
    lappend pieces [list [expr {$x + $width}] $x1 $orient]
  }
  dict set free $index [lreplace $intervals $position $position {*}$pieces]
  list $index $x [expr {$row_y0 + $index * $row_height}] $orient
}

# Every placed cell keeps its place, fill too until it is taken out
set already_locked [dict create]
foreach inst [$block getInsts] {
  switch [$inst getPlacementStatus] {
    PLACED { $inst setPlacementStatus LOCKED }
    LOCKED { dict set already_locked [$inst getName] 1 }
  }
}

global_route -start_incremental

# Places first, for every cluster: its ties nearest the point, then the mix
set spares {}
set cluster_rows {}
foreach {cluster px_um py_um reason} $spare_clusters {
  set px [expr {round($px_um * $dbu)}]
  set py [expr {round($py_um * $dbu)}]
  set cells {}
  for {set tie 1} {$tie <= $spare_ties_per_cluster} {incr tie} {
    lappend cells [list $spare_tie_master spare_${cluster}_tie_$tie]
  }
  foreach {master count} $spare_mix {
    set function [dict get $spare_functions $master]
    for {set k 1} {$k <= $count} {incr k} {
      lappend cells [list $master spare_${cluster}_${function}_$k]
    }
  }
  foreach cell $cells {
    lassign $cell master_name name
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
      error "spares: no master $master_name"
    }
    lassign [nearest_site $px $py [$master getWidth]] index x y orient
    lappend spares [list $cluster $name $master $index $x $y $orient]
  }
}

# Fill under each new cell goes; the rest of the fill stays
set fill_removed 0
foreach spare $spares {
  lassign $spare cluster name master index x y orient
  set x1 [expr {$x + [$master getWidth]}]
  if {![dict exists $fill_at $index]} {
    continue
  }
  set kept {}
  foreach fill [dict get $fill_at $index] {
    set box [$fill getBBox]
    if {[$box xMax] > $x && [$box xMin] < $x1} {
      odb::dbInst_destroy $fill
      incr fill_removed
    } else {
      lappend kept $fill
    }
  }
  dict set fill_at $index $kept
}

# The cells, held as they are, and their ties: each input of a spare goes to
# the cluster's tie cells in turn, and outputs stay open
set tie_nets {}
set by_cluster [dict create]
foreach spare $spares {
  lassign $spare cluster name master index x y orient
  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  dict lappend by_cluster $cluster $inst
}
dict for {cluster insts} $by_cluster {
  set ties {}
  foreach inst $insts {
    if {[[$inst getMaster] getName] eq $spare_tie_master} {
      set net [odb::dbNet_create $block [$inst getName]_net]
      [$inst findITerm L] connect $net
      lappend ties $net
      lappend tie_nets $net
    }
  }
  set turn 0
  foreach inst $insts {
    if {[[$inst getMaster] getName] eq $spare_tie_master} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm getIoType] ne "INPUT" || [$iterm getSigType] ni {SIGNAL CLOCK}} {
        continue
      }
      $iterm connect [lindex $ties [expr {$turn % [llength $ties]}]]
      incr turn
    }
  }
}
global_connect
dict for {cluster insts} $by_cluster {
  foreach inst $insts {
    $inst setDoNotTouch 1
  }
}
foreach net $tie_nets {
  $net setDoNotTouch 1
}

# The legalizer runs with every other cell locked: it must move nothing
detailed_placement
foreach spare $spares {
  lassign $spare cluster name master index x y orient
  set inst [$block findInst $name]
  if {[lindex [$inst getLocation] 0] != $x || [lindex [$inst getLocation] 1] != $y} {
    error "spares: the legalizer moved $name from its queried site"
  }
}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED" && ![dict exists $already_locked [$inst getName]]} {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose

# Only the tie nets are routed
global_route -end_incremental
detailed_route -output_drc $reports/drc_route.rpt -droute_end_iter $route_end_iteration -verbose 1
global_connect
filler_placement $fill_cells
global_connect
check_placement -verbose
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $reports/$top.spef
foreach corner {slow fast} {
  read_spef -corner $corner $reports/$top.spef
}

write_db $reports/$top.odb
write_def $reports/$top.def
write_verilog -remove_cells $physical_cells $reports/$top.v

# The table of spares: cluster, planned point, centre as placed, and cells by function
set functions [concat [list tie] [lsort -unique [dict values $spare_functions]]]
set channel [open $reports/spares.csv w]
puts $channel [join [concat {cluster planned_x_um planned_y_um centre_x_um centre_y_um farthest_um} $functions reason] ,]
set centres {}
foreach {cluster px_um py_um reason} $spare_clusters {
  set insts [dict get $by_cluster $cluster]
  set sx 0.0
  set sy 0.0
  set counts [dict create]
  foreach function $functions {
    dict set counts $function 0
  }
  foreach inst $insts {
    lassign [box_center [$inst getBBox]] cx cy
    set sx [expr {$sx + $cx}]
    set sy [expr {$sy + $cy}]
    set master [[$inst getMaster] getName]
    dict incr counts [expr {$master eq $spare_tie_master ? "tie" : [dict get $spare_functions $master]}]
  }
  set cx [expr {$sx / [llength $insts]}]
  set cy [expr {$sy / [llength $insts]}]
  set farthest 0.0
  foreach inst $insts {
    lassign [box_center [$inst getBBox]] x y
    set farthest [expr {max($farthest, hypot($x - $cx, $y - $cy) / $dbu)}]
  }
  lappend centres [list $cluster $cx $cy]
  set row [list $cluster $px_um $py_um [format %.2f [expr {$cx / $dbu}]] [format %.2f [expr {$cy / $dbu}]] [format %.2f $farthest]]
  foreach function $functions {
    lappend row [dict get $counts $function]
  }
  lappend row "\"$reason\""
  puts $channel [join $row ,]
}
close $channel

# Reach: the standard cell farthest from every cluster's centre
set reach 0.0
set reach_cell ""
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [is_fill $inst] || [$master getName] eq $tap_master
      || [string match spare_* [$inst getName]]} {
    continue
  }
  lassign [box_center [$inst getBBox]] x y
  set nearest 1e30
  foreach centre $centres {
    lassign $centre cluster cx cy
    set nearest [expr {min($nearest, hypot($x - $cx, $y - $cy))}]
  }
  if {$nearest > $reach} {
    set reach $nearest
    set reach_cell [$inst getName]
  }
}
set reach [expr {$reach / $dbu}]

# Reports and figures
drt::check_drc -output_file $reports/drc.rpt
source $flow_dir/../scripts/clock_report.tcl
clock_report $reports/clock.rpt
report_checks -path_delay max -scenes slow -group_path_count 10 -fields {slew cap fanout} -digits 1 > $reports/setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 10 -fields {slew cap fanout} -digits 1 > $reports/hold.rpt
check_setup -verbose > $reports/check_setup.rpt
set channel [open $reports/rerouted.txt w]
puts $channel [join [lsort [lmap net $tie_nets { $net getName }]] \n]
close $channel
set spare_count [expr {[llength $spares] - [dict size $by_cluster] * $spare_ties_per_cluster}]
write_summary $reports/summary.txt [concat \
  [drc_figures $reports/drc.rpt] [list unrouted_nets [unrouted_nets]] \
  [timing_figures] [list limit_violations [limit_violations]] \
  [unconstrained_figures $reports/unconstrained.rpt] [list illegal_macros [illegal_macros] broken_supplies [broken_supplies]] \
  [list clusters [dict size $by_cluster] spare_cells $spare_count tie_cells [expr {[llength $spares] - $spare_count}] \
    cells_added [llength $spares] fill_removed $fill_removed tie_nets [llength $tie_nets] \
    spare_reach_um [format %.2f $reach]] \
  [list wire_length_um [wire_length_um]] [design_figures]]
set channel [open $reports/spares_reach.txt w]
puts $channel "farthest standard cell from every cluster's centre: $reach_cell, [format %.2f $reach] um (at most $spare_reach_um)"
close $channel
if {$reach > $spare_reach_um} {
  error "spares: $reach_cell lies [format %.2f $reach] um from every cluster, over $spare_reach_um"
}
