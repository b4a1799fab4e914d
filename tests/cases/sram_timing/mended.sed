# mended form for make test-sram-timing: the sequencer takes the table reset as a
# synchronous clear through its data inputs, so no clear arc leads to the SRAM
/^  wire table_rst_n_buffered;/a\
  wire ramp_cleared;
/^  sg13g2_buf_2 _04_ /a\
  sg13g2_and2_1 _07_ (.X(ramp_cleared), .A(adc_ramp_start), .B(table_rst_n_buffered));
/u_sequencer\.\(read_address\|write_valid\)/s/\.D(adc_ramp_start), \.RESET_B(table_rst_n_buffered)/.D(ramp_cleared), .RESET_B(high)/
