# bad input for make test-sram-timing: the table SRAM taken out
/RM_IHPSG13_1P_256x64_c2_bm_bist/,/^  );/d
