# Clock tree and the repair behind it

set cts_threads 8

# Tree
# The platform prices clock wires at 51 ohm/um; the tree runs on M5 (19).
set clock_wire_layer M5
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set clock_root_buffer BUFx24_ASAP7_75t_L
set clock_max_skew 30
set clock_sink_cluster 24

# The cfg_clk tree is brought to within half a buffer's delay of the clk tree's
# mean insertion delay at the slow corner by delay buffers at its root
set balance_buffer BUFx4_ASAP7_75t_L
set balance_buffers_max 16

# SRAM clock pins go onto the register tree after it is built
set bank_clock_pin clk
set bank_clock_buffer BUFx4_ASAP7_75t_L

# Repair, ps
set cts_setup_margin 0
set cts_hold_margin 12
# Slew, percent of each limit kept in hand for the routed wires
set cts_slew_margin 10

# Published to chip integration and checked on the final layout, ps: arrival
# spread over each clock's registers, cfg_clk mean insertion against clk's, and
# the mean insertion at the port registers at the slow corner
set clock_spread_max 50
set clock_balance_max 15
set clock_insertion_max 300
