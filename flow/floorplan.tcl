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

# Halos: a strip at each bank's pin edge is held half empty for the hold
# buffers that its inputs need, and stays open to them, so no hard keep-out.
# The strip starts behind the row's end cap, which must not lie under it.
set dbu [$block getDbUnitsPerMicron]
set end_cap_width [[[ord::get_db] findMaster $tap_master] getWidth]
foreach name $banks {
  set box [[$block findInst $name] getBBox]
  set halo [odb::dbBlockage_create $block [expr {[$box xMax] + 2 * $end_cap_width}] [$box yMin] \
    [expr {[$box xMax] + round($bank_pin_halo * $dbu)}] [$box yMax]]
  $halo setMaxDensity $bank_pin_halo_density
}

# Taps; no row cut on the east (pin) edge of a bank, so hold buffers sit at its pins
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x 0 -halo_width_y $bank_row_halo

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
