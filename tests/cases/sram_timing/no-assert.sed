# bad input for make test-sram-timing: the clocked reset's second assertion flop under another name
s/\\u_core_reset_sync\.g_clocked\.assert_second\$_DFF_PN0_ /\\u_core_reset_sync.assert_held$_DFF_PN0_ /
