# Insertion delay and skew of each clock at every corner

# Latency in ps, midway between early and late

proc clock_pin_latency {pin corner clock} {
  with_output_to_variable text { report_arrival -scene $corner -digits 3 $pin }
  if {[regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    return [expr {($early + $late) / 2.0}]
  }
  return ""
}

proc latency_line {label latencies} {
  set count [llength $latencies]
  if {!$count} {
    return [format "%-24s %6d" $label 0]
  }
  set sorted [lsort -real $latencies]
  set low [lindex $sorted 0]
  set high [lindex $sorted end]
  set mean [expr {[tcl::mathop::+ {*}$latencies] / $count}]
  format "%-24s %6d %8.1f %8.1f %8.1f %8.1f" $label $count $low $mean $high [expr {$high - $low}]
}

proc block_masters {} {
  set names {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[$master isBlock]} {
        lappend names [$master getName]
      }
    }
  }
  return $names
}

# Clock pins of the registers that ports reach in one step, as dictionary keys
proc port_register_pins {} {
  set pins {}
  set clocks [lmap clock [all_clocks] { get_name $clock }]
  set inputs {}
  foreach port [all_inputs] {
    set name [get_full_name $port]
    if {$name ni $clocks && ![string match *rst_n $name]} {
      lappend inputs $port
    }
  }
  foreach pin [get_fanout -from $inputs -endpoints_only] {
    set cell [$pin instance]
    if {$cell ne "" && [llength [set clock_pin [get_pins -quiet [get_full_name $cell]/CLK]]]} {
      dict set pins [get_full_name $clock_pin] 1
    }
    if {$cell ne "" && [llength [set clock_pin [get_pins -quiet [get_full_name $cell]/clk]]]} {
      dict set pins [get_full_name $clock_pin] 1
    }
  }
  foreach pin [get_fanin -to [all_outputs] -startpoints_only] {
    if {[$pin instance] ne ""} {
      dict set pins [get_full_name $pin] 1
    }
  }
  return $pins
}

proc clock_report {file} {
  set out [open $file w]
  set blocks [block_masters]
  set at_ports [port_register_pins]
  puts $out [format "%-24s %6s %8s %8s %8s %8s" clock/corner pins min_ps mean_ps max_ps spread_ps]
  foreach clock [lmap clock [all_clocks] { get_name $clock }] {
    set groups [dict create registers {} ports {} sram {}]
    foreach pin [all_registers -rise_clock [get_clocks $clock] -edge_triggered -clock_pins] {
      set cell [$pin instance]
      if {[get_property $cell ref_name] in $blocks} {
        dict lappend groups sram $pin
      } else {
        dict lappend groups registers $pin
      }
      if {[dict exists $at_ports [get_full_name $pin]]} {
        dict lappend groups ports $pin
      }
    }
    foreach scene [sta::scenes] {
      set corner [$scene name]
      dict for {kind pins} $groups {
        if {![llength $pins]} {
          continue
        }
        set latencies {}
        foreach pin $pins {
          set latency [clock_pin_latency $pin $corner $clock]
          if {$latency ne ""} {
            lappend latencies $latency
          }
        }
        puts $out [latency_line "$clock/$corner/$kind" $latencies]
      }
    }
  }
  puts $out ""

  # Skew between registers joined by a path, with uncertainty and CRPR
  foreach scene [sta::scenes] {
    set corner [$scene name]
    with_output_to_variable text { report_clock_skew -scenes $corner -digits 1 }
    puts $out "Setup skew at $corner\n$text"
    with_output_to_variable text { report_clock_skew -hold -scenes $corner -digits 1 }
    puts $out "Hold skew at $corner\n$text"
  }
  close $out
}

# Mean register latency of one clock at one corner, in ps
proc mean_register_latency {clock corner} {
  set blocks [block_masters]
  set latencies {}
  foreach pin [all_registers -rise_clock [get_clocks $clock] -edge_triggered -clock_pins] {
    set cell [$pin instance]
    if {[get_property $cell ref_name] in $blocks} {
      continue
    }
    set latency [clock_pin_latency $pin $corner $clock]
    if {$latency ne ""} {
      lappend latencies $latency
    }
  }
  expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}
}
