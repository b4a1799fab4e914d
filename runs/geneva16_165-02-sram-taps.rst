Run geneva16_165-02: SRAM clocks one level further up, and the first sign-off of the top
=========================================================================================

The first pass (run ``geneva16_165-01``) left the SRAM read as the top's
closest class, at +0.069 ns, while the paths into the SRAM pins kept at
least +0.591 ns. Each pair's SRAM clock tap was therefore taken one level
further up the clock tree than the derivative's (``sram_clock_tap_levels``
of 1), about 0.2 ns earlier. The flow's clean-ups of the review of release
1.3 were merged in the same step, and the tile was built again from them to
the same DEF. The layout was built from commit ``127b472``.

.. list-table::
   :header-rows: 1

   * - Pair
     - Read, run 01 (ns)
     - Read, run 02 (ns)
     - SRAM clock ahead of the read register, run 02 (ns)
     - Worst SRAM input, run 02 (ns)
   * - 0
     - +0.069
     - +0.269
     - 0.478
     - +0.664
   * - 1
     - +0.192
     - +0.325
     - 0.505
     - +0.944
   * - 2
     - +0.119
     - +0.099
     - 0.475
     - +0.774
   * - 3
     - +0.104
     - +0.169
     - 0.451
     - +0.435

Pair 2 gained no room, since its read path picked up a ``sg13g2_buf_1`` of
0.242 ns behind the SRAM output in this placement. The top's worst setup
rose from +0.069 to +0.099 ns and its hold at the fast corner from +0.089 to
+0.094 ns, on the flow's timing at the corners' spreads.

Sign-off
--------

The top's sign-off passed slack (+0.097 ns setup, +0.100 ns hold), clocks,
the bench, gate-level simulation, equivalence, LVS and DRC, and failed
three checks:

* ``antenna``: ``g_pair[1].u_table_pair.pair_data[22]`` and ``[38]`` on
  Metal4 at ``u_tile1/load_word[22]`` and ``[38]``, ratios 242.79 and 213.75
  against 200. The grade's tile reaches these pins over 44 um of its own
  Metal3 and a Metal4 jog (the abstract's partial area ratio on Metal4 is
  40.8, where release 1.3's tile had 1.05 um2 of Metal3 alone). The flow's
  checker at the top counts only the abstract's gate area and found none.
* ``electrical``: ``g_pair[2].u_table_pair.g_bank[1].u_sram.u_macro/A_ADDR[6]``
  at 0.6718 ns of slew against 0.5952 ns, in both modes. Its driver, an
  ``sg13g2_o21ai_1`` of the pair's address multiplexer, stands 30 um from
  the pin, but its input comes from the read address broadcast at 1.337 ns
  (an ``sg13g2_inv_1`` driving 0.245 pF), which the cells' own limits allow.
  The repair on the routed design could only size the last gate, and warned
  that a buffer near the pin would cure it.
* ``levels`` and ``record``: the tile's report was that of its first
  sign-off, whose power had run at the bench's default period, and neither
  level had a row in the record yet.

The tile's sign-off of the same tile layout, with the workload at 6.06 ns,
gave 6.784 mW. The top's power (15.231 mW) was read without the tiles'
power, since the tile's report lacked it.

Fix
---

Both misses went to the flow (run ``geneva16_165-03``): a diode beside each
of the tile's signal inputs, which the abstract then carries to the top,
and a buffer at each SRAM input whose slew the placement estimates above
0.35 ns, 60% of the pin's limit. The placement estimate of the failing pin
had been 0.5 ns.
