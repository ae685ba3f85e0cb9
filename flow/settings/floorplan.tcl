# Floorplan

# Outline
set floorplan_utilization 0.66
set floorplan_aspect 1.5
set core_margin 1.08
# Rows of the outline that release 2.0 handed off (176.58 x 117.72 um). A fixed count keeps
# the outline, banks, pins and bumps where they are when the netlist's area moves; the
# utilization above is then an upper bound that the floorplan checks.
set floorplan_rows 428

# Banks: two columns of twelve at the west, pins facing east
set bank_master fakeram7_64x28
set bank_pattern *u_bank*
set bank_columns 2
set bank_orientation MY
set bank_channel 16.2
set bank_edge_margin 1.08
set bank_row_halo 0.27
# Rows, and the M1 and M2 rails that follow them, stop a site clear of a bank's
# sides. Cut at the edge itself they end 0 to 4 nm from its obstruction, since
# the bank width is no whole number of sites, and break the spacing rules.
set bank_row_margin 0.054
set bank_pin_halo 2.16
# Keep-outs by whole rows: of every period rows, one stays open
set bank_pin_halo_period 2
set bank_gap_period 2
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
