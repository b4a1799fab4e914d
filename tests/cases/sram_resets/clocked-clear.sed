# bad input for make test-sram-resets: the sequencer's write valid register cleared by the clocked table reset on its clear pin
/u_sequencer\.write_valid\$_DFF/s/\.RESET_B(high)/.RESET_B(table_rst_n_buffered)/
