# bad input for make test-sram-resets: the play state's clock gate opens on the core reset port
s/_07_ (\.Y(table_in_reset), \.A(table_rst_n_buffered))/_07_ (.Y(table_in_reset), .A(rst_core_n))/
