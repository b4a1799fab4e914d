create_clock -name clk_core -period 6.667 [get_ports clk_core]
set_clock_uncertainty -setup 0.2 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]
set_propagated_clock [get_clocks clk_core]
set_input_delay 0.0 -clock clk_core [get_ports {adc_ramp_start bist_wdata}]

# the shift session holds scan_en and scan_mode high, as the shift constraints do
set scan [expr {[info exists ::env(CHECK_MODE)] && $::env(CHECK_MODE) eq "shift"}]
set_case_analysis $scan [get_ports {scan_en scan_mode}]
