Run geneva16-01: first full pass of the 16-target derivative
============================================================

The derivative (specification, The 16-target configuration) was built for
the first time in the working folder from commit ``5e9a684`` with
``make geneva16 THREADS=8``. The build made the patched copy of the sources,
and then ran the tile and the top through every stage of the 20-target
flow. Each level took under a minute. The outline is the one that the
floorplan document derives, a tile of 158 rows at 68%
(595.68 x 604.80 um) and a die of 2,502.24 x 1,251.18 um. The 20-target base
was rebuilt in the same folder after the flow's settings had gained the
configuration, and its final DEF and GDS kept the hashes of run
``eco-01-base`` (``make check-base``); ``make eco`` gave the ECO DEF and GDS of
release 1.2 (``12e1f7a7...``, ``a66aad01...``).

Synthesis and layout
--------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``geneva16_tile``
     - ``geneva16_top``
   * - Synthesized cells, flops
     - 17,035, 1,423
     - 4,908 without the 12 macros, 1,523
   * - Cell area, synthesized, with scan flops
     - 217,282, 237,998 um2
     - 105,616, 127,736 um2
   * - Placed cells, without and with spares
     - 18,900 and 20,150
     - 9,888 and 13,013
   * - Spare modules (on the lattice)
     - 50 (33), 13,427 um2
     - 125 (67), 33,566 um2
   * - Utilization, without and with spares
     - 70.3% and 74.1%
     - 19.9% and 24.1% of the area left free
   * - Scan chains, longest
     - 4, 356 flops
     - 4 of at most 348 and 1 of 132
   * - Global route overflow (tracks)
     - 1
     - 144, no edge short of tracks
   * - Router DRC
     - 0
     - 0
   * - Flow's final setup, hold (ns)
     - +0.317, +0.038
     - +0.063, +0.101

Sign-off
--------

Both levels were signed off by ``signoff run`` at every mode and corner.
The tile ran under ``make signoff-geneva16``, which stopped on the tile's
failure, so the top was run by itself::

   SIGNOFF FAIL geneva16_tile (not signed off): 23 passed; failed: bench, coverage, mutants, gatesim, record; not applicable: frozen, macros, rebuilt, levels, goals, faults
   SIGNOFF FAIL geneva16_top (not signed off): 25 passed; failed: bench, coverage, mutants, gatesim, levels, record; not applicable: frozen, rebuilt, faults

Every layout check passed at both levels: placement, structure, antenna,
grid, crossings, parasitics, corners, slack, electrical, routing,
equivalence, LVS, power, IR drop, DRC, and at the top macros, clocks,
constraints, exceptions and goals. Every failure comes from the bench. At
four scatterers the run ``arith`` failed on a DAC case of release 1.2 built
for five scatterers per tile, and the tile's run ``prepared`` failed its
own sensitivity check::

   fail run/test=arith,seed=10: BENCH FAIL: arith: dac case far below (z = -2559376) in Q at core edge 395: dac_q -3997, model -3997, expected -8191
   fail run/test=prepared,seed=13: BENCH FAIL: prepared: prepared: 340 errors of one step would not show in the samples

The coverage, mutant and gate-level checks stop on the same runs, the top's
``levels`` check on the tile's failure, and ``record`` on the missing rows
of ``runs/signoff.csv``. The RTL and the model agree in both failing runs.
The bench was then changed to build both cases for any size (run
``bench-01-bist-load-edge``).

.. list-table::
   :header-rows: 1

   * - Level, mode
     - Setup slow
     - Setup fast
     - Hold slow
     - Hold fast
   * - Tile, functional
     - +0.278
     - +2.620
     - +0.183
     - +0.033
   * - Tile, shift
     - +43.611
     - +45.953
     - +0.183
     - +0.033
   * - Top, functional
     - +0.026
     - +2.066
     - +0.321
     - +0.068
   * - Top, shift
     - +5.130
     - +6.101
     - +0.321
     - +0.104

Slacks are in ns and take in removal and recovery. The tile's worst hold at
the fast corner is the removal of ``rst_core_n``. Power on the workload is
40.67 mW for the block (6.58 mW in each tile), against 41.15 mW in release
1.2.

The worst functional setup path of the top at the slow corner::

   Startpoint: g_pair[3].u_table_pair.g_bank[0].u_sram.u_macro
   Endpoint: g_pair[3].u_table_pair.pair_data[62]$_DFF_P_
      1.5921 ^ g_pair[3].u_table_pair.g_bank[0].u_sram.u_macro/A_CLK (RM_IHPSG13_1P_256x64_c2_bm_bist)
      7.0589 ^ g_pair[3].u_table_pair.g_bank[0].u_sram.u_macro/A_DOUT[62] (RM_IHPSG13_1P_256x64_c2_bm_bist)
      7.5720   data arrival time
      8.0683 ^ g_pair[3].u_table_pair.pair_data[62]$_DFF_P_/CLK (sg13g2_sdfrbpq_2)
      7.5976   data required time
      0.0256   slack (MET)

The SRAM's access takes 5.467 ns, and the read register, behind the pair's
capture gate, is clocked 0.191 ns before the SRAM (floorplan document, The
16-target derivative). The tile's worst setup path runs from ``strobe`` to
``g_scatterer[2].u_scatterer.phase``, as in the 20-target tile.

Project checks
--------------

``make checks xcheck CONFIG=geneva16`` on the same layouts::

   flat-timing: PASS
   figure: flat_func_setup_slack_ns = 0.179 at u_tile0/u_mixer.product_qq[29]$_DFF_P_/D
   figure: flat_func_hold_slack_ns = 0.202 at u_tile0/u_mixer.product_qq[7]$_DFF_P_/SCD
   clock-tree: PASS
   figure: clock_insertion_slow_ns = 1.716 over 7408 registers (from 1.447)
   figure: tile_skew_slow_ns = 0.120 over 5892 registers (1.447 to 1.567)
   figure: clock_insertion_fast_ns = 0.800 over 7408 registers (from 0.609)
   figure: tile_skew_fast_ns = 0.076 over 5892 registers (0.609 to 0.685)
   utilization: OPEN, every miss is on the pending list
   floorplan-targets: OPEN, every miss is on the pending list
   scan shift: PASS, 4 chains, longest 356 flops, 64 bits each
   scan shift: PASS, 21 chains, longest 356 flops, 64 bits each
   ci-gate: PASS
   abstract-antennas: PASS, tile level
   abstract-antennas: PASS, top level
   compare-views: OPEN, every miss is on the pending list
   XCHECK PASS

The two open items stand in ``signoff/pending``: the top's utilization
(19.9% against 62%) and the tile view's shift-mode reset item, 0.941 ns
optimistic against flat timing where the 20-target tile's is 0.738 ns. The
cause of the larger figure was not traced. ``make CONFIG=geneva16
equiv-tile equiv-top`` proved both routed netlists equal to the derivative's
RTL.

The constraints are the 20-target block's files, unchanged. The derivative
needed no change to them.

Sign-off from a clean checkout
------------------------------

After the bench changes, ``make signoff THREADS=8 SIGNOFF_FLAGS=--record``
ran on a clean checkout of commit ``0575324`` with an empty build folder
(44 min 35 s). It built the 20-target block, checked the base against run
``eco-01-base``, built the ECO and the derivative, and signed off all five
levels::

   SIGNOFF PASS geneva_tile: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record
   SIGNOFF PASS geneva_top: 30 passed; not applicable: frozen, rebuilt, faults, record
   SIGNOFF PASS geneva_top_eco: 31 passed; not applicable: rebuilt, faults, record
   SIGNOFF PASS geneva16_tile: 27 passed; not applicable: frozen, macros, rebuilt, levels, goals, faults, record
   SIGNOFF PASS geneva16_top: 30 passed; not applicable: frozen, rebuilt, faults, record

The derivative's final DEF and GDS of both levels equal those of the first
pass in the working folder (tile DEF ``71c08a69...``, top DEF
``76309489...``), so every layout figure above stands. The sign-off gave
the same slacks and power (top ``setup_slack_ns=0.025636``,
``power_mw=40.673``). The project's checks of the derivative printed the
lines of the first pass, with the same two open items. The recorded
figures of the two new levels are in ``runs/signoff.csv``.

The derivative tile's mutant check passes with one survivor, mutant 107,
scatterer 2's ``shadow_loaded`` stuck at 1, the change of the 20-target
tile's mutant 110. It stands in ``signoff/pending`` with the proof that
covers it. The derivative's counterpart of 20-target mutant 100 is killed by
the run ``prepared``, because scatterer 3 is the last at four scatterers.

Not checked
-----------

* The derivative's outline is not yet a goal of its limits, so the sign-off
  judged no outline or utilization of it. The floorplan check lists the
  top's 19.9% against 62% as pending.
* No ECO, hand-off or release run was made for the derivative, and the
  kit's whole DRC deck and the antenna decks were not run on its GDS.
* The cause of the tile view's larger shift-mode reset item (0.941 against
  0.738 ns) was not traced.
