# bad input for make test-sram-resets: a cell that no Liberty file has
s/sg13g2_buf_4 _08_/sg13g2_buf_9 _08_/
