source /opt/signoff/sdc.tcl

# core clock
# the 165 MHz grade times the same constraints at its own period
set core_period 6.667
if {[info exists ::env(CORE_PERIOD)] && $::env(CORE_PERIOD) ne ""} {
  set core_period $::env(CORE_PERIOD)
}
create_clock -name clk_core -period $core_period [get_ports clk_core]
set_clock_uncertainty -setup 0.2 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks clk_core]
}

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# functional mode: scan_en is low outside scan shift, so every clock gate follows its enable
set_case_analysis 0 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports clk_core]
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [get_ports {rst_core_n scan_en scan_in* advance strobe sample_* load_*}]
set_load 0.020 [all_outputs]

set outside [at_mean_arrival clk_core]

# The strobe and the reset pass through the tile's longest paths, so a
# shorter period is taken from their budgets outside the tile, which the top
# meets with room, and the tile keeps the time that it has at 150 MHz.
set inside_loss [expr {6.667 - $core_period}]
set strobe_budget [format %.3f [expr {1.5 - $inside_loss}]]
set reset_budget [format %.3f [expr {2.5 - $inside_loss}]]

# advance and strobe come from stage 2 registers that the top places at the tile's pin edge
set_input_delay {*}$outside -max 1.5 [get_ports advance]
set_input_delay {*}$outside -max $strobe_budget [get_ports strobe]
set_input_delay {*}$outside -min 0.0 [get_ports {advance strobe}]

# the stage 6 sample crosses the die from the feeder's delay line
set_input_delay {*}$outside -max 3.0 [get_ports {sample_i* sample_q*}]
set_input_delay {*}$outside -min 0.0 [get_ports {sample_i* sample_q*}]

# the load bus leaves the pair read register in the SRAM column
set_input_delay {*}$outside -max 2.5 [get_ports {load_valid load_index* load_word*}]
set_input_delay {*}$outside -min 0.0 [get_ports {load_valid load_index* load_word*}]

# the synchronized core reset is distributed from one synchronizer in the top
set_input_delay {*}$outside -max $reset_budget [get_ports rst_core_n]
set_input_delay {*}$outside -min 0.0 [get_ports rst_core_n]

# scan ports run to the top's scan ports on the south edge, which keep 3.5 ns
set_input_delay {*}$outside -max 3.5 [get_ports {scan_en scan_in*}]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_en scan_in*}]
set_output_delay {*}$outside -max 3.5 [get_ports scan_out*]
set_output_delay {*}$outside -min 0.0 [get_ports scan_out*]

# stage 9 outputs feed the four-input sum of stage 10 in the top
set_output_delay {*}$outside -max 3.0 [get_ports {out_i* out_q*}]
set_output_delay {*}$outside -min 0.0 [get_ports {out_i* out_q*}]
