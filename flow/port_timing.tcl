# Worst setup and hold slack at every port at one corner, either of the
# routed block with its parasitics or of its hand-off views read as a macro.
# One corner a session, as the views were written.

source [file dirname [file normalize [info script]]]/backend.tcl
set_thread_count $::env(PNR_THREADS)
set source $::env(TIMING_SOURCE)
set corner $::env(CORNER)
if {![dict exists {slow ss typical tt fast ff} $corner]} {
  error "CORNER is slow, typical or fast, not $corner"
}

read_corner_views [list $corner]
if {$source eq "block"} {
  read_db $::env(FINAL_DB)
  read_spef $::env(SPEF)
  set ::clock_tree_built 1
} elseif {$source eq "model"} {
  read_lef $::env(ABSTRACT_LEF)
  read_liberty -corner $corner $::env(MODEL_LIB)
  read_verilog $::env(WRAPPER)
  link_design $::env(WRAPPER_TOP)
  set ::boundary_corner [dict get {slow ss typical tt fast ff} $corner]
} else {
  error "TIMING_SOURCE is block or model, not $source"
}
read_sdc $::env(SDC)
report_checks -path_delay min_max -digits 1

# A port without a timed path gets none
set clock_ports {}
foreach clock [all_clocks] {
  foreach port [get_property $clock sources] {
    lappend clock_ports [get_full_name $port]
  }
}
set out [open $::env(PORT_TABLE) w]
puts $out "port direction check slack_ps"
foreach port [lsort -dictionary [lmap port [get_ports *] { get_full_name $port }]] {
  set direction [get_property [get_ports $port] direction]
  if {$port in $clock_ports || $direction ni {input output}} {
    continue
  }
  set side [expr {$direction eq "input" ? "-from" : "-to"}]
  foreach {check delay} {setup max hold min} {
    set worst none
    foreach path_end [find_timing_paths $side [get_ports $port] -path_delay $delay -group_path_count 1] {
      set slack [sta::time_sta_ui [$path_end slack]]
      if {$worst eq "none" || $slack < $worst} {
        set worst $slack
      }
    }
    if {$worst ne "none"} {
      set worst [format %.2f $worst]
    }
    puts $out "$port $direction $check $worst"
  }
}
close $out
