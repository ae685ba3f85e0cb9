# Scan

set scan_chain_count 24
set scan_max_imbalance 10
set scan_clocks {clk cfg_clk}
set scan_enable_port scan_en
set scan_in_port scan_in
set scan_out_port scan_out

# Flops and their scan twins; the drive strength and Vt carry over
set scan_flop_pattern {^DFFHQNx([0-9]+)_ASAP7_75t_(R|L|SL)$}
set scan_flop_twin SDFHx
set clock_gate_pattern {^ICGx}
set lockup_latch DLLx1_ASAP7_75t_R
set scan_out_buffer BUFx2_ASAP7_75t_R

# Reset synchronizers stay out of the chains, as does every flop outside the scan clocks
set scan_exclude_patterns {u_core_reset.* u_config_reset.*}

# The scan enable is spread by a buffer tree of this fanout
set scan_enable_fanout 24
