# Corners, loading and figures shared by the stages from the clock tree on

source [file dirname [file normalize [info script]]]/load.tcl

# The kit's list names the slow libraries; the other corners differ only in
# the corner tag. The SRAM view is typical only and serves every corner.
proc corner_libs {corner} {
  global slow_libs
  set tag [dict get {slow _SS_ typical _TT_ fast _FF_} $corner]
  return [lmap lib $slow_libs { string map [list _SS_ $tag] $lib }]
}

proc read_corner_views {corners} {
  global tech_lef cell_lefs platform_dir top_layer_rc dont_use_cells
  define_corners {*}$corners
  read_lef $tech_lef
  foreach lef $cell_lefs {
    read_lef $lef
  }
  foreach corner $corners {
    foreach lib [corner_libs $corner] {
      read_liberty -corner $corner $lib
    }
  }
  source $platform_dir/setRC.tcl
  foreach {layer resistance} $top_layer_rc {
    set_layer_rc -layer $layer -resistance $resistance
  }
  set_dont_use $dont_use_cells
}

proc load_corners {odb {corners {slow fast}}} {
  read_corner_views $corners
  read_db $odb
}

# Worst and total negative slack in ps: setup at the slow corner, hold at the fast one
proc timing_figures {} {
  set figures {}
  foreach {name corner kind} {setup_wns_ss_ps slow max hold_wns_ff_ps fast min} {
    set scene [sta::find_scene $corner]
    set worst [expr {1e12 * [sta::worst_slack_scene $scene $kind]}]
    set total [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene $kind]}]
    lappend figures $name [format %.1f $worst] [string map {wns tns} $name] [format %.1f $total]
  }
  return $figures
}

proc box_center {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Cells without taps, fill and macros, and utilization of the core by all but fill
proc design_figures {} {
  set block [ord::get_db_block]
  set cells 0
  set slvt 0
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set type [$master getType]
    set size [expr {[$master getWidth] * [$master getHeight] / 1e6}]
    if {[string match CORE_SPACER $type] || [string match *FILLER* [$master getName]]} {
      continue
    }
    set area [expr {$area + $size}]
    if {![$master isBlock] && $type ne "CORE_WELLTAP"} {
      incr cells
      if {[string match *_SL [$master getName]]} {
        incr slvt
      }
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {[$core dx] * [$core dy] / 1e6}]
  list cells $cells slvt_pct [format %.1f [expr {100.0 * $slvt / $cells}]] \
    utilization_pct [format %.1f [expr {100.0 * $area / $core_area}]]
}

# Buffers, inverters and depth of the tree that spreads a port's net
proc buffer_tree {port} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  set buffers 0
  set depth 0
  set sinks 0
  set level [list $net]
  while {[llength $level]} {
    set next {}
    foreach net $level {
      foreach load [$net getITerms] {
        if {![$load isInputSignal]} {
          continue
        }
        set inst [$load getInst]
        if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
          incr buffers
          foreach out [$inst getITerms] {
            if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
              lappend next [$out getNet]
            }
          }
        } else {
          incr sinks
        }
      }
    }
    if {[llength $next]} {
      incr depth
    }
    set level $next
  }
  list buffers $buffers depth $depth sinks $sinks
}

# Supply pins of cells and macros that are on no supply net of their kind
proc unconnected_supplies {} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach term [$inst getITerms] {
      set type [[$term getMTerm] getSigType]
      if {$type ni {POWER GROUND}} {
        continue
      }
      set net [$term getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        incr count
      }
    }
  }
  return $count
}

# Macros that are not fixed, leave the core, lie off the manufacturing grid or overlap
proc illegal_macros {} {
  set block [ord::get_db_block]
  set grid [expr {round([[[ord::get_db] getTech] getManufacturingGrid])}]
  set core [$block getCoreArea]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  set bad {}
  foreach inst $macros {
    set box [$inst getBBox]
    lassign [$inst getOrigin] x y
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}
        || [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
        || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]
        || $x % $grid || $y % $grid} {
      dict set bad [$inst getName] 1
    }
    foreach other $macros {
      set other_box [$other getBBox]
      if {$other ne $inst && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
          && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        dict set bad [$inst getName] 1
      }
    }
  }
  dict size $bad
}

# Overflow in tracks from a congestion report; no report means no overflow
proc congestion_overflow {file} {
  if {![file exists $file]} {
    return 0
  }
  set total 0
  set in [open $file]
  foreach {- value} [regexp -all -inline {congestion:(-?[0-9]+)} [read $in]] {
    incr total $value
  }
  close $in
  return $total
}

proc has_antenna_rules {} {
  foreach layer [[[ord::get_db] getTech] getLayers] {
    if {[$layer hasDefaultAntennaRule]} {
      return 1
    }
  }
  return 0
}

# Violations in a report of the detailed router
proc drc_figures {file} {
  set in [open $file]
  set text [read $in]
  close $in
  list drc_violations [llength [regexp -all -inline -line {^\s*violation type:} $text]]
}

# Signal and clock nets with two or more pins and no wire
proc unrouted_nets {} {
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
    if {$pins > 1 && [$net getWire] eq "NULL"} {
      incr count
    }
  }
  return $count
}

proc wire_length_um {} {
  set length 0
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial] && [set wire [$net getWire]] ne "NULL"} {
      incr length [$wire getLength]
    }
  }
  format %.0f [expr {$length / double([[[ord::get_db] getTech] getDbUnitsPerMicron])}]
}

# Endpoints without a timing check, by kind. Inputs that drive nothing (bits
# that the specification ignores) and pins whose only bound is a
# set_max_delay (the reset synchronizers' first stages) are counted apart;
# the rest are real misses. A name that can't be resolved counts as real.
proc unconstrained_figures {file} {
  with_output_to_variable text { check_setup -unconstrained_endpoints -verbose }
  set block [ord::get_db_block]
  set kinds [dict create endpoint {} unloaded_input {} max_delay_pin {}]
  foreach {- name} [regexp -all -inline -line {^  (\S+)} $text] {
    dict lappend kinds [endpoint_kind $block $name] $name
  }
  set out [open $file w]
  dict for {kind names} $kinds {
    foreach name $names {
      puts $out "$kind $name"
    }
  }
  close $out
  list unconstrained_endpoints [llength [dict get $kinds endpoint]] \
    unconstrained_unloaded_inputs [llength [dict get $kinds unloaded_input]] \
    unconstrained_max_delay_pins [llength [dict get $kinds max_delay_pin]]
}

proc endpoint_kind {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm ne "NULL"} {
    set net [$bterm getNet]
    if {[$bterm getIoType] eq "INPUT" && $net ne "NULL"
        && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 1} {
      return unloaded_input
    }
    return endpoint
  }
  set pins [get_pins -quiet $name]
  if {![llength $pins]} {
    set pins [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
  }
  if {[llength $pins] != 1} {
    return endpoint
  }
  foreach path_end [find_timing_paths -to $pins -path_delay max] {
    if {[$path_end is_path_delay]} {
      return max_delay_pin
    }
  }
  return endpoint
}

proc broken_supplies {} {
  set count [unconnected_supplies]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND} && [catch {check_power_grid -net [$net getName]}]} {
      incr count
    }
  }
  return $count
}

proc write_summary {file figures} {
  set out [open $file w]
  foreach {name value} $figures {
    puts $out "$name $value"
  }
  close $out
}

# Whether the project's list of open items names this key (glob patterns allowed)
proc pending_listed {key} {
  if {![info exists ::env(PENDING)] || ![file exists $::env(PENDING)]} {
    return 0
  }
  set in [open $::env(PENDING)]
  set rows [split [read $in] \n]
  close $in
  foreach row $rows {
    set pattern [lindex [string trim $row] 0]
    if {$pattern ne "" && ![string match #* $pattern] && [string match $pattern $key]} {
      return 1
    }
  }
  return 0
}

# The mode's constraints between two markers, so that a stage check can count
# the warnings that they raise. Linking the corners first keeps the libraries'
# own warnings out of that window.
proc read_constraints {} {
  with_output_to_variable linked { report_worst_slack -max }
  puts "constraints: begin"
  read_sdc $::env(SDC)
  puts "constraints: end"
}

# Slew and load repair with the test controls free. Case analysis holds
# scan_en and test_mode still in every mode, so repair would leave their
# trees alone, while sign-off holds them to the slew limits too.
# A slew margin leaves room for the step from estimated to extracted wires.
set test_control_ports {scan_en test_mode}

proc repair_design_with_test_controls {slew_margin} {
  unset_case_analysis [get_ports $::test_control_ports]
  repair_design -slew_margin $slew_margin
  read_sdc $::env(SDC)
}

# Pins over their slew or capacitance limit at the slow corner, test controls
# included: case analysis holds them but leaves their slews timed
proc limit_violations {} {
  with_output_to_variable text { report_check_types -max_slew -max_capacitance -violators -scenes slow }
  llength [regexp -all -inline {\(VIOLATED\)} $text]
}
