# bad input for make test-sram-pins: a write drives the half of the data pins that it does not write
s/assign high_data = write_high ? write_data : '0;/assign high_data = write_data;/
