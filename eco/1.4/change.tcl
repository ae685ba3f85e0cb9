# Release 1.4: the gates of the test-mode fix on release 1.3's netlist, read by
# flow/metal_eco.tcl. Each gate takes the net on a named pin of release 1.3 for each
# of its inputs, and the listed load pins move to its output. Polarities follow the
# netlist: the reset chains' flops have inverted outputs, and their positive copies
# are the inverters that feed the next stage.

# Registers whose inputs the change reaches
set eco_changed_pins {
  {u_event_port0.ev_ready$_SDFF_PP0_/D}
  {u_event_port1.ev_ready$_SDFF_PP0_/D}
  {u_link.link_req_ready$_SDFF_PP0_/D}
  {u_axi_slave.axi_awready$_SDFF_PP0_/D}
  {u_axi_slave.axi_wready$_SDFF_PP0_/D}
  {u_axi_slave.axi_arready$_SDFF_PP0_/D}
}

# name, spare function, inputs {pin source-pin ...}, loads moved to the output.
# The synchronizer's own bypass gives the test-mode select, the reset pin and the
# inverted select on its A1, A2 and B1.
set change_gates {
  eco4_core_ahead ao22
    {A1 {u_core_reset.u_bypass/A1} A2 {u_core_reset.u_bypass/A2} B1 {u_core_reset.u_bypass/B1} B2 {eco_cell_75/Y}}
    {{eco_cell_25/E}}
  eco4_core_early_n aoi22
    {A1 {u_core_reset.u_bypass/A1} A2 {u_core_reset.u_bypass/A2} B1 {u_core_reset.u_bypass/B1} B2 {eco_cell_77/Y}}
    {{eco2_cell_26/A}}
  eco4_config_early_n aoi22
    {A1 {u_config_reset.u_bypass/A1} A2 {u_config_reset.u_bypass/A2} B1 {u_config_reset.u_bypass/B1} B2 {eco2_cell_22/Y}}
    {{eco2_cell_6/A} {eco2_cell_16/A} {eco2_cell_42/A}}
}
