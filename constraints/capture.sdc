# Scan capture mode, at speed
set clk_period 851
set cfg_clk_period 1702

# Scan chains capturing at speed
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] common.sdc]
