# bad input for make test-sram-resets: the play state's clock gate opens on the core reset
s/_07_ (\.Y(table_in_reset), \.A(table_rst_n_buffered))/_07_ (.Y(table_in_reset), .A(core_rst_n))/
