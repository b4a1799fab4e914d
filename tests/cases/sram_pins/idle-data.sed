# bad input for make test-sram-pins: every SRAM's write data pins follow the ring's write data
s/assign bank_write_data = bank_write\[b\] ? {high_data, low_data} : '0;/assign bank_write_data = {high_data, low_data};/
