# Hand-off views at one corner: timing model, and at the slow corner the abstract

source [file dirname [file normalize [info script]]]/backend.tcl
set corner $::env(CORNER)
set top $::env(TOP)
set out $::env(STAGE_DIR)

# One corner a session: with several loaded, the fast model takes the slow
# clock-to-output delays
read_corner_views [list $corner]
read_db $::env(FINAL_DB)
read_spef $::env(SPEF)

# The constraints without set_driving_cell: the timing model would count the
# clock port's driver into every arc
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)

set label [dict get {slow ss typical tt fast ff} $corner]
write_timing_model -library_name ${top}_$label -cell_name $top $out/${top}_$label.lib

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out/$top.lef
}
