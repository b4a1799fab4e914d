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

# ring clock
create_clock -name clk_ring -period 40.0 [get_ports clk_ring]
set_clock_uncertainty -setup 1.2 [get_clocks clk_ring]
set_clock_uncertainty -hold 0.05 [get_clocks clk_ring]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# functional mode: scan_en low leaves every clock gate to its enable, and
# scan_mode low puts the reset synchronizers in the path and frees the SRAMs
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports {clk_core clk_ring}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs -no_clocks]
set_load 0.020 [all_outputs]

set core_clock [at_mean_arrival clk_core]
set ring_clock [at_mean_arrival clk_ring]

# sample in, west edge
set_input_delay {*}$core_clock -max 2.7 [get_ports adc_*]
set_input_delay {*}$core_clock -min 0.0 [get_ports adc_*]

# dac out, east edge
set_output_delay {*}$core_clock -max 3.0 [get_ports dac_*]
set_output_delay {*}$core_clock -min 0.0 [get_ports dac_*]

# capture monitor, west in and east out
set_input_delay {*}$core_clock -max 3.3 [get_ports cap_in*]
set_input_delay {*}$core_clock -min 0.0 [get_ports cap_in*]
set_output_delay {*}$core_clock -max 3.3 [get_ports cap_out*]
set_output_delay {*}$core_clock -min 0.0 [get_ports cap_out*]

# ring, north edge
set_input_delay {*}$ring_clock -max 20.0 [get_ports ring_in_*]
set_input_delay {*}$ring_clock -min 0.0 [get_ports ring_in_*]
set_output_delay {*}$ring_clock -max 20.0 [get_ports ring_out_*]
set_output_delay {*}$ring_clock -min 0.0 [get_ports ring_out_*]

# sram bist, south edge
set_input_delay {*}$core_clock -max 3.5 [get_ports {bist_en bist_select* bist_address* bist_write bist_read bist_wdata* bist_mask*}]
set_input_delay {*}$core_clock -min 0.0 [get_ports {bist_en bist_select* bist_address* bist_write bist_read bist_wdata* bist_mask*}]
set_output_delay {*}$core_clock -max 3.5 [get_ports bist_rdata*]
set_output_delay {*}$core_clock -min 0.0 [get_ports bist_rdata*]

# scan, south edge
# chains 0 to 19 run on clk_core (four for each tile, then the top's own) and
# chain 20 on clk_ring, so each port counts from its own chain's clock
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 20} {incr chain} {
  lappend core_scan_in "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}
set_input_delay {*}$core_clock -max 3.5 [get_ports {scan_en scan_mode}]
set_input_delay {*}$core_clock -min 0.0 [get_ports {scan_en scan_mode}]
set_input_delay {*}$core_clock -max 3.5 [get_ports $core_scan_in]
set_input_delay {*}$core_clock -min 0.0 [get_ports $core_scan_in]
set_output_delay {*}$core_clock -max 3.5 [get_ports $core_scan_out]
set_output_delay {*}$core_clock -min 0.0 [get_ports $core_scan_out]
set_input_delay {*}$ring_clock -max 3.5 [get_ports {scan_in[20]}]
set_input_delay {*}$ring_clock -min 0.0 [get_ports {scan_in[20]}]
set_output_delay {*}$ring_clock -max 3.5 [get_ports {scan_out[20]}]
set_output_delay {*}$ring_clock -min 0.0 [get_ports {scan_out[20]}]

# ring to core crossing
# commands cross as a held word behind a toggle that the core passes through
# three flops, so the word is taken two clk_core cycles after the toggle
# reaches the first flop at the earliest. one clk_core period bounds word and
# toggle alike to keep that order, and hold means nothing between unrelated
# clocks.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_ring] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks clk_core]

# core to ring crossing
# the status snapshot crosses the same way behind three clk_ring flops, so
# the same bound holds with more room
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_ring]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_ring]

# asynchronous resets
# both reset ports assert at any time and reach only the two-flop reset
# synchronizers and the other domain's in-reset flags, which release on their
# own clock. one clk_core period bounds the skew of the assertion, and hold
# has no reference clock.
set_max_delay $core_period -ignore_clock_latency -from [get_ports {rst_core_n rst_ring_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_ring_n}]
