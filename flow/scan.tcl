# Scan flops: swap the chain flops for their scan twins, and hold the clock gates open in shift

source [file dirname [info script]]/load.tcl
source $flow_dir/settings/scan.tcl
source $flow_dir/scan_common.tcl
load_stage $::env(STAGE_DIR)/pdn.odb

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [$block findNet $scan_enable_port]
if {$scan_enable eq "NULL"} {
  error "scan: no net on port $scan_enable_port"
}

# Swap
set swapped 0
set skipped {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp $scan_flop_pattern $master -> drive vt]} {
    continue
  }
  set name [$inst getName]
  set root [clock_root [inst_pin $inst CLK]]
  if {[lsearch -exact $scan_clocks $root] < 0 || [excluded_from_scan $name]} {
    lappend skipped "$name ($root)"
    continue
  }
  set twin [$db findMaster ${scan_flop_twin}${drive}_ASAP7_75t_$vt]
  if {$twin eq "NULL"} {
    error "scan: no scan twin for $master"
  }
  set nets {}
  foreach pin {CLK D QN} {
    lappend nets $pin [[inst_pin $inst $pin] getNet]
  }
  set group [$inst getGroup]
  set location [$inst getLocation]
  set orient [$inst getOrient]
  set status [$inst getPlacementStatus]
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $twin $name]
  foreach {pin net} $nets {
    if {$net ne "NULL"} {
      [inst_pin $scan_flop $pin] connect $net
    }
  }
  [inst_pin $scan_flop SE] connect $scan_enable
  if {$group ne "NULL"} {
    $group addInst $scan_flop
  }
  if {$status ne "NONE"} {
    $scan_flop setOrient $orient
    $scan_flop setLocation {*}$location
    $scan_flop setPlacementStatus $status
  }
  incr swapped
}

# Flops that no step can swap must not be left in a scan clock
set stranded {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [regexp {^(SDFH|ICG|DLL|DHL)} [$master getName]]} {
    continue
  }
  if {[regexp $scan_flop_pattern [$master getName]]} {
    continue
  }
  set clock_pin [inst_pin $inst CLK]
  if {$clock_pin eq ""} {
    continue
  }
  set root [clock_root $clock_pin]
  if {[lsearch -exact $scan_clocks $root] >= 0 && ![excluded_from_scan [$inst getName]]} {
    lappend stranded "[$inst getName] ([$master getName])"
  }
}
if {[llength $stranded] > 0} {
  error "scan: [llength $stranded] flops in scan clocks have no scan twin, such as [lrange $stranded 0 4]"
}

# Clock gates: a test enable that is tied or open goes to the scan enable
set gates_tied 0
set gates_other {}
foreach inst [$block getInsts] {
  if {![regexp $clock_gate_pattern [[$inst getMaster] getName]]} {
    continue
  }
  set test_enable [inst_pin $inst SE]
  set net [$test_enable getNet]
  set constant 0
  if {$net eq "NULL"} {
    set constant 1
  } else {
    foreach other [$net getITerms] {
      if {[$other isOutputSignal] && [regexp {^TIE(LO|HI)} [[[$other getInst] getMaster] getName]]} {
        set constant 1
      }
    }
  }
  if {$constant} {
    if {$net ne "NULL"} {
      $test_enable disconnect
    }
    $test_enable connect $scan_enable
    incr gates_tied
  } elseif {[$net getName] ne $scan_enable_port} {
    lappend gates_other "[$inst getName] ([$net getName])"
  }
}

# Tie cells left without loads
foreach inst [$block getInsts] {
  if {![regexp {^TIE(LO|HI)} [[$inst getMaster] getName]]} {
    continue
  }
  set net [[lindex [$inst getITerms] 0] getNet]
  foreach pin [$inst getITerms] {
    if {[$pin isOutputSignal]} {
      set net [$pin getNet]
    }
  }
  if {$net eq "NULL" || ([llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0)} {
    odb::dbInst_destroy $inst
  }
}

global_connect

set report [open $::env(STAGE_DIR)/scan.rpt w]
puts $report "scan flops: $swapped"
puts $report "flops kept out of the chains: [llength $skipped]"
foreach line $skipped {
  puts $report "  $line"
}
puts $report "clock gates given the scan enable: $gates_tied"
puts $report "clock gates with another test enable: [llength $gates_other]"
foreach line $gates_other {
  puts $report "  $line"
}
close $report
puts "scan: $swapped scan flops, [llength $skipped] flops kept out, $gates_tied clock gates given $scan_enable_port"

save_stage scan
