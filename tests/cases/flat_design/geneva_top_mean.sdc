create_clock -name clk_core -period 6.667 [get_ports clk_core]
set_clock_uncertainty -setup 0.2 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]
set_propagated_clock [get_clocks clk_core]
set_input_delay 0.0 -clock clk_core [get_ports {adc_valid adc_i}]
# bad input: a budget from a mean clock arrival that the clock source cannot stand for
set_input_delay [expr {1.0 + [mean_clock_arrival clk_core]}] -clock clk_core [get_ports adc_i]
