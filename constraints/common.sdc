# Constraints common to every mode, in ps and fF. Each mode file sets the
# periods and its case analysis first. The flow sets ::clock_tree_built to 1
# and reads the mode file again after clock tree synthesis, so that clocks
# are propagated and port delays count from the tree's mean arrival.

if {![info exists ::clock_tree_built]} {
    set ::clock_tree_built 0
}

# Clocks
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name cfg_clk -period $cfg_clk_period -waveform [list 0 [expr {$cfg_clk_period / 2.0}]] [get_ports cfg_clk]
create_clock -name tck -period 20000 [get_ports tck]

set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM has a typical view only, so it takes 10% in place of 5%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_64x28]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_64x28]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Port budgets count from the mean clock arrival at the port registers
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set config_clock [at_mean_arrival cfg_clk]
set test_clock [at_mean_arrival tck]

# Event ports
set event_inputs [get_ports {ev0_valid ev0_source[*] ev0_assert ev1_valid ev1_source[*] ev1_assert}]
set event_outputs [get_ports {ev0_ready ev1_ready}]
set_input_delay {*}$core_clock -max 383 $event_inputs
set_input_delay {*}$core_clock -min 0 $event_inputs
set_output_delay {*}$core_clock -max 383 $event_outputs
set_output_delay {*}$core_clock -min 0 $event_outputs

# Presenter link
set link_inputs [get_ports {link_req_valid link_req_core[*] link_req_reg[*] link_req_write link_req_data[*] link_rsp_ready}]
set link_outputs [get_ports {link_req_ready link_rsp_valid link_rsp_core[*] link_rsp_data[*]}]
set_input_delay {*}$core_clock -max 340 $link_inputs
set_input_delay {*}$core_clock -min 0 $link_inputs
set_output_delay {*}$core_clock -max 340 $link_outputs
set_output_delay {*}$core_clock -min 0 $link_outputs

# Interrupt lines
set_output_delay {*}$core_clock -max 425 [get_ports {irq[*]}]
set_output_delay {*}$core_clock -min 0 [get_ports {irq[*]}]

# AXI4-Lite, half of the configuration period outside
set axi_inputs [get_ports -filter {direction == input} axi_*]
set axi_outputs [get_ports -filter {direction == output} axi_*]
set_input_delay {*}$config_clock -max 851 $axi_inputs
set_input_delay {*}$config_clock -min 0 $axi_inputs
set_output_delay {*}$config_clock -max 851 $axi_outputs
set_output_delay {*}$config_clock -min 0 $axi_outputs

# TAP: the tester drives tms and tdi from the falling edge of tck and samples
# tdo on the rising edge, and each side gets half of the 10 ns half period.
set_input_delay {*}$test_clock -clock_fall -max 5000 [get_ports {tms tdi}]
set_input_delay {*}$test_clock -clock_fall -min 0 [get_ports {tms tdi}]
set_output_delay {*}$test_clock -max 5000 [get_ports tdo]
set_output_delay {*}$test_clock -min 0 [get_ports tdo]

# Scan and test controls, 40% of the core period outside in every mode
set scan_budget [expr {0.4 * $clk_period}]
set scan_inputs [get_ports {scan_in[*] scan_en test_mode}]
set_input_delay {*}$core_clock -max $scan_budget $scan_inputs
set_input_delay {*}$core_clock -min 0 $scan_inputs
set_output_delay {*}$core_clock -max $scan_budget [get_ports {scan_out[*]}]
set_output_delay {*}$core_clock -min 0 [get_ports {scan_out[*]}]

# Asynchronous resets
# rst_n and cfg_rst_n are sampled by their reset synchronizers, and in test
# mode they drive the synchronous resets straight. Bound them to one period of
# their own clock and drop the hold check, which the synchronizer makes moot.
set_max_delay -ignore_clock_latency $clk_period -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay -ignore_clock_latency $cfg_clk_period -from [get_ports cfg_rst_n]
set_false_path -hold -from [get_ports cfg_rst_n]

# trst_n clears the TAP flops asynchronously, and the tester releases it with
# tck low. Bound the release to half a tck period and drop removal, which has
# no edge to race.
set_max_delay -ignore_clock_latency 10000 -from [get_ports trst_n]
set_false_path -hold -from [get_ports trst_n]

# Test clock crossings
# The BIST start is synchronized into clk, and the status that the TAP reads
# is held while BIST is done. Bound both ways to one core period so that the
# bits of a word arrive together, and drop hold across the unrelated clocks.
set_max_delay -ignore_clock_latency $clk_period -from [get_clocks tck] -to [get_clocks clk]
set_false_path -hold -from [get_clocks tck] -to [get_clocks clk]
set_max_delay -ignore_clock_latency $clk_period -from [get_clocks clk] -to [get_clocks tck]
set_false_path -hold -from [get_clocks clk] -to [get_clocks tck]
