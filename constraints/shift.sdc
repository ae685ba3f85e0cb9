# Scan shift mode, both core-side clocks at 100 MHz
set clk_period 10000
set cfg_clk_period 10000

# Scan chains shifting, clock gates open
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] common.sdc]
