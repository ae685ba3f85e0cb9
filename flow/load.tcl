# Views and design loading shared by the stages

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings/kit.tcl

proc read_views {} {
  global tech_lef cell_lefs slow_libs top_layer_rc platform_dir dont_use_cells
  read_lef $tech_lef
  foreach lef $cell_lefs {
    read_lef $lef
  }
  foreach lib $slow_libs {
    read_liberty $lib
  }
  source $platform_dir/setRC.tcl
  foreach {layer resistance} $top_layer_rc {
    set_layer_rc -layer $layer -resistance $resistance
  }
  set_dont_use $dont_use_cells
}

proc load_stage {odb} {
  read_views
  read_db $odb
}

proc save_stage {name} {
  write_db $::env(STAGE_DIR)/$name.odb
  write_def $::env(STAGE_DIR)/$name.def
}
