# bad input for make test-sram-resets: a statement after the module
$a\
assign stray = 1'b0;
