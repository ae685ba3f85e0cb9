# ASAP7 views, read from the installed platform
set platform_dir $::env(PLATFORM_DIR)
set site asap7sc7p5t
set tap_master TAPCELL_ASAP7_75t_R

set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs [list \
  $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
  $platform_dir/lef/fakeram7_64x28.lef]

# Slow corner, all three Vt flavors; the SRAM view is typical only
set lib_dir $platform_dir/lib/NLDM
set slow_libs {}
foreach vt {RVT LVT SLVT} {
  lappend slow_libs \
    $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
    $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
lappend slow_libs $lib_dir/fakeram7_64x28.lib

# Cells kept out of every repair: tiny drives crowd the pins, and scan and
# gating cells come only from their own steps
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*}

# Routing layers; M1 carries cell pins only, and M8 and M9 carry power only
set signal_layers M2-M7
set clock_layers M4-M7

# The platform leaves M8 and M9 without resistance, which stops grid analysis
set top_layer_rc {M8 8.4e-3 M9 8.9e-3}
