# Placement

set place_threads 8
# At 0.80 the placer packed the bank mouths and the source state to the limit, and
# the global route of release 2.1's netlists overflowed by 1 to 4 tracks there
set place_density 0.75
set place_seed 1
set route_adjustment 0.25
set setup_margin 0

# Source state anchors for the first placement: 64 rows over this width east of the banks,
# and the lanes over the core's height
set source_state_anchor_width 64.0
set anchor_lanes 24

# Port buffers
set port_buffer BUFx2_ASAP7_75t_R
set test_control_ports {scan_en test_mode}

# Placed figures that the floorplan check holds
set placed_utilization_max 0.80
