# bad input for make test-sram-pins: a write masks both halves
s/assign bank_write_mask = bank_write\[b\] ? {{32{write_high}}, {32{~write_high}}} : '0;/assign bank_write_mask = bank_write[b] ? '1 : '0;/
