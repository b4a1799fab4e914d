# bad input for make test-sram-resets: the sequencer's write valid register on the core reset
/u_sequencer\.write_valid\$_DFF/s/\.RESET_B(high)/.RESET_B(core_rst_n)/
