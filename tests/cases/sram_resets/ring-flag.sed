# bad input for make test-sram-resets: the SRAM's enable takes the ring-in-reset flag before its delay flops
s/_13_ (\.X(memory_enable), \.A(\\u_sequencer\.write_valid ), \.B(scan_off))/_13_ (.X(memory_enable), .A(\\u_sequencer.write_valid ), .B(ring_flag))/
