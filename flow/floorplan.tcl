# Floorplan: outline, rows, tracks, banks, taps and pins

source [file dirname [info script]]/load.tcl
source $flow_dir/settings/floorplan.tcl
read_views
read_verilog $::env(NETLIST)
link_design $::env(TOP)
source $::env(FLOORPLAN_PLAN)

initialize_floorplan -die_area $die_area -core_area $core_area -site $site
source $platform_dir/openRoad/make_tracks.tcl

# Banks
set block [ord::get_db_block]
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [string match $bank_pattern [$inst getName]]} {
    lappend banks [$inst getName]
  }
}
set banks [lsort -dictionary $banks]
if {[llength $banks] != [llength $bank_slots]} {
  error "floorplan: [llength $banks] banks match $bank_pattern, the plan has [llength $bank_slots] slots"
}
foreach name $banks slot $bank_slots {
  place_macro -macro_name $name -location $slot -orientation $bank_orientation -exact
  [$block findInst $name] setPlacementStatus FIRM
}

# Keep-outs around the banks, made of whole rows. The detailed placer keeps
# every cell out of a partial blockage, so a density limit is built from rows
# kept out and rows left open: the first of every $period rows stays open.
# Each keep-out leaves the taps and end caps uncovered.
proc row_keepouts {block x_low y_low x_high y_high period} {
  global physical_boxes
  set core [$block getCoreArea]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set fixed {}
  foreach box $physical_boxes {
    lassign $box low bottom high top
    if {$high > $x_low && $low < $x_high && $top > $y_low && $bottom < $y_high} {
      lappend fixed [list $low $high]
    }
  }
  set spans {}
  set start $x_low
  foreach span [concat [lsort -integer -index 0 $fixed] [list [list $x_high $x_high]]] {
    lassign $span low high
    if {$low - $start >= 4 * $row_height / 5} {
      lappend spans [list $start $low]
    }
    set start [expr {max($start, $high)}]
  }
  set count 0
  set first [expr {int(ceil(double($y_low - [$core yMin]) / $row_height))}]
  for {set row $first} {[$core yMin] + ($row + 1) * $row_height <= $y_high} {incr row} {
    if {($row - $first) % $period == 0} {
      continue
    }
    set bottom [expr {[$core yMin] + $row * $row_height}]
    foreach span $spans {
      odb::dbBlockage_create $block [lindex $span 0] $bottom [lindex $span 1] [expr {$bottom + $row_height}]
      incr count
    }
  }
  return $count
}

# Taps; rows end a site from a bank's sides, so hold buffers still sit at its pins
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $bank_row_margin -halo_width_y $bank_row_halo

set physical_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_WELLTAP" || [string match PHY_EDGE* [$inst getName]]} {
    set box [$inst getBBox]
    lappend physical_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

# Pin edges: a strip at each bank's pin edge is held half empty for the hold
# buffers that its inputs need, and every other row stays open to them
set dbu [$block getDbUnitsPerMicron]
set halo_count 0
foreach name $banks {
  set box [[$block findInst $name] getBBox]
  incr halo_count [row_keepouts $block [$box xMax] [$box yMin] \
    [expr {[$box xMax] + round($bank_pin_halo * $dbu)}] [$box yMax] $bank_pin_halo_period]
}
puts "floorplan: pin edges of [llength $banks] banks kept to one row in $bank_pin_halo_period by $halo_count keep-outs"

# Gaps between banks of a column: the placer packs them with logic, and the
# global route then overflows there and at the pin edge beside them, since only
# M2 and M4 run east to west below the banks' M6.
set columns {}
foreach name $banks {
  set box [[$block findInst $name] getBBox]
  dict lappend columns [$box xMin] [list [$box yMin] [$box yMax] [$box xMax]]
}
set gap_count 0
set gap_keepouts 0
dict for {column_x boxes} $columns {
  set boxes [lsort -integer -index 0 $boxes]
  foreach below [lrange $boxes 0 end-1] above [lrange $boxes 1 end] {
    lassign $below - below_top column_east
    set above_bottom [lindex $above 0]
    if {$above_bottom > $below_top} {
      incr gap_keepouts [row_keepouts $block $column_x $below_top $column_east $above_bottom $bank_gap_period]
      incr gap_count
    }
  }
}
puts "floorplan: $gap_count gaps between banks kept to one row in $bank_gap_period by $gap_keepouts keep-outs"

# Pins
place_block_pins

# Presenters: each in its own slice of the east strip, level with its irq pin.
# A presenter is the module that holds the register driving its irq port.
proc driving_register {net} {
  for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
    set driver ""
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver [$pin getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    if {[[$driver getMaster] isSequential]} {
      return $driver
    }
    set net ""
    foreach pin [$driver getITerms] {
      if {[$pin isInputSignal]} {
        set net [$pin getNet]
      }
    }
  }
  return ""
}

set core [$block getCoreArea]
set strip_west [expr {[$core xMax] - round($east_strip_width * $dbu)}]
set irq_ports {}
foreach bterm [$block getBTerms] {
  if {[string match {irq\[*\]} [$bterm getName]]} {
    set box [[lindex [$bterm getBPins] 0] getBBox]
    lappend irq_ports [list [$bterm getName] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
}
set irq_ports [lsort -integer -index 1 $irq_ports]

# Slices meet halfway between neighbouring pins
set bounds [list [$core yMin]]
foreach below [lrange $irq_ports 0 end-1] above [lrange $irq_ports 1 end] {
  lappend bounds [expr {([lindex $below 1] + [lindex $above 1]) / 2}]
}
lappend bounds [$core yMax]

foreach entry $irq_ports low [lrange $bounds 0 end-1] high [lrange $bounds 1 end] {
  set port [lindex $entry 0]
  set register [driving_register [[$block findBTerm $port] getNet]]
  if {$register eq ""} {
    error "floorplan: no register drives $port"
  }
  set prefix [string range [$register getName] 0 [string last . [$register getName]]]
  set index [string trim [string range $port 3 end] {[]}]
  set region [odb::dbRegion_create $block presenter_$index]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region $strip_west $low [$core xMax] $high
  set group [odb::dbGroup_create $region presenter_$index]
  set members 0
  foreach inst [$block getInsts] {
    if {[string first $prefix [$inst getName]] == 0} {
      $group addInst $inst
      incr members
    }
  }
  puts [format "floorplan: %s presenter %s* with %d cells from y %.2f to %.2f" $port $prefix $members \
    [expr {double($low) / $dbu}] [expr {double($high) / $dbu}]]
}

save_stage floorplan
