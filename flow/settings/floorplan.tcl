# Floorplan

# Outline
set floorplan_utilization 0.66
set floorplan_aspect 1.5
set core_margin 1.08

# Banks: two columns of twelve at the west, pins facing east
set bank_master fakeram7_64x28
set bank_pattern *u_bank*
set bank_columns 2
set bank_orientation MY
set bank_channel 16.2
set bank_edge_margin 1.08
set bank_row_halo 0.27
set bank_pin_halo 2.16
set bank_pin_halo_density 50
# Bank origins on a grid common to the rows (0.27) and the M4 tracks (0.048),
# so that every bank pin lies on a track
set bank_grid 2.16

# Taps, a checkerboard well inside the kit's 30 um reach
set tap_distance 25

# Pins
set pin_length 0.5
set pin_corner_keepout 2.0
set pin_min_tracks 3
set pin_strap_clearance 0.3
set east_strip_width 20.0
