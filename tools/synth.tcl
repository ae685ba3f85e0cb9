# Synthesis of Adapazari-INTC at the slow corner

set top adapazari_intc
set lanes 24
set threads 8
set rtl {}
while {[llength $argv]} {
    set argv [lassign $argv word]
    switch -- $word {
        -libdir { set argv [lassign $argv libdir] }
        -sdc { set argv [lassign $argv sdc] }
        -out { set argv [lassign $argv out] }
        -lanes { set argv [lassign $argv lanes] }
        -threads { set argv [lassign $argv threads] }
        default { lappend rtl $word }
    }
}
file mkdir $out/reports
set_thread_count $threads

# Libraries, LVT first since the first sets the units, and the SRAM last
foreach vt {LVT RVT SLVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
        read_liberty [glob $libdir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
    }
}
read_liberty $libdir/fakeram7_64x28.lib

# Cells barred by the platform or left to later steps. DFFHQx4 and DFFLQx4
# have no scan twin, and the scan flops come with scan insertion.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQx4*}

# Design
read_rtl -top $top -parameter LANES=$lanes $rtl

# Registers stay as written, one for one and in the same polarity, so that
# the register-by-register checks of sign-off pair every one of them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_cells

# Repeated units keep their boundary, for names in the floorplan and timing by
# unit. The reset synchronizer keeps its own, so that its test-mode bypass is
# not merged into the logic of every reset flop, where case analysis on
# test_mode could no longer close it.
set_keep_hierarchy -in_place {intc_core_tree* intc_presenter* intc_source_bank* intc_reset_sync}

read_sdc -read_dir /opt/signoff $sdc

# Clock gate cells of the wrapper stay, also where an enable is constant
set gates [get_cells -hierarchical *.u_cell]
if {[llength $gates]} {
    set_dont_touch $gates
}

synthesize -stages $out/stages

# Netlist
write_netlist -flat -paths $out/$top.v

# Reports
report_results > $out/reports/results.txt
report_cell_usage -flat > $out/reports/cells.txt
report_estimate -path_count 4 > $out/reports/estimate.txt
report_checks -path_count 40 > $out/reports/paths.txt
report_self_check > $out/reports/self_check.txt

# Cell, flop, area and threshold figures
set count 0
set flops 0
set macros 0
set cell_area 0.0
set macro_area 0.0
array set flavour {L 0 R 0 SL 0}
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    set area [get_property $cell area]
    if {[string match fakeram* $master]} {
        incr macros
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    incr count
    set cell_area [expr {$cell_area + $area}]
    if {[regexp {^(DFF|SDF|ASYNC_DFF)} $master]} {
        incr flops
    }
    if {[regexp {_ASAP7_75t_(L|R|SL)$} $master -> vt]} {
        incr flavour($vt)
    }
}
set summary [open $out/reports/summary.txt w]
foreach {name value} [list \
        lanes $lanes \
        cells $count \
        flops $flops \
        macros $macros \
        cell_area_um2 [format %.1f $cell_area] \
        macro_area_um2 [format %.1f $macro_area] \
        lvt_pct [format %.1f [expr {100.0 * $flavour(L) / $count}]] \
        rvt_pct [format %.1f [expr {100.0 * $flavour(R) / $count}]] \
        slvt_pct [format %.1f [expr {100.0 * $flavour(SL) / $count}]] \
        worst_slack_ps [format %.1f [worst_slack -max]]] {
    puts $summary "$name $value"
    puts "synthesis: $name $value"
}
close $summary

if {100.0 * $flavour(SL) / $count > 28.0} {
    flow_warning "SLVT share above 28% of cells"
}
