Run geneva16_165-01: first full pass of the 165 MHz grade
==========================================================

The grade (specification, The 165 MHz grade) was built for the first time in
the working folder from commit ``70e8280`` with
``make geneva16_165 THREADS=8``, after the review of its plan (design review,
Review of the 165 MHz grade). The build is the derivative's at a functional
period of 6.06 ns, with the tile's strobe and reset budgets of 0.893 and
1.893 ns, the tile renamed ``geneva16_165_tile`` and the derivative's tile
core of 621.60 x 563.22 um held. No RTL was changed for timing. The tile
took 25 s and the top 6 min.

Synthesis estimated the tile at +0.10 ns against 6.06 ns (the derivative's:
+0.17 ns against 6.667 ns), with 17,117 cells against 17,035, and the top at
+0.01 ns, set by the SRAM read with ideal clocks.

Paths by class
--------------

The worst setup path of each class at the slow corner
(``make path-classes-tile``, ``make path-classes-top``), on the flow's own
wire estimates at placement and on the extraction with the corner's
capacitance spread at the end. The placement stage repairs slew and load
only. Setup repair runs after the clock tree, which also puts each pair's
SRAM clocks ahead of its read register, so the top's placement figures are
those of unrepaired nets and ideal clocks.

.. list-table::
   :header-rows: 1

   * - Class
     - Placed (ns)
     - Routed (ns)
   * - tile: strobe to the accumulators
     - +0.085
     - +0.293
   * - tile: accumulator loop
     - +1.044
     - +1.156
   * - tile: phase to amplitude (stages 4 and 5)
     - +0.289
     - +0.368
   * - tile: tone products
     - +0.196
     - +0.301
   * - tile: tone sums and mixer
     - +0.197
     - +0.270
   * - tile: reset
     - +1.211
     - +0.833
   * - top: SRAM read
     - -0.245 (256 endpoints)
     - +0.069
   * - top: SRAM address and write
     - +0.655
     - +0.591
   * - top: combiner stage 10
     - -0.638 (3 endpoints)
     - +0.206
   * - top: combiner to ``dac_i`` and ``dac_q``
     - -2.617 (26 endpoints)
     - +0.217
   * - top: advance and strobe to the tiles
     - +0.014
     - +0.232
   * - top: load bus to the tiles
     - +1.087
     - +0.999
   * - top: BIST
     - +0.164
     - +0.292
   * - top: pass-through bus
     - +0.952
     - +0.776

After the clock tree and its repair the top read +0.130 ns, within 5% of the
period, and it was routed. The combiner's stage 11 crossed the SRAM column
on unrepaired nets at placement, which the repair after the tree buffered
(one ``sg13g2_inv_2`` drives the 0.218 pF of the crossing, and the path keeps
+0.217 ns at the end). Every class of the review's cases on release 1.3 at
6.06 ns closed on this pass except the SRAM read, which kept the least room.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``geneva16_165_tile``
     - ``geneva16_165_top``
   * - Placed cells at the end
     - 20,747 (20,313 in release 1.3)
     - 11,937 (11,823)
   * - Utilization at the floorplan
     - 68.1%
     - not read
   * - Router DRC
     - 0
     - 0
   * - Setup, slow corner, at the spread (ns)
     - +0.270
     - +0.069 (SRAM read of pair 0)
   * - Hold, fast corner, at the spread (ns)
     - +0.030
     - +0.089

The worst SRAM read of each pair (``make sram-reads``) was +0.069, +0.192,
+0.119 and +0.104 ns, with the SRAM clocks 0.26 to 0.36 ns ahead of the read
registers. The paths into the SRAM pins kept at least +0.591 ns of setup at
the slow corner and +0.105 ns of hold at the fast one, which left room for
earlier SRAM clocks (run ``geneva16_165-02``).

The tile's full sign-off on this pass passed every check but power, IR drop
and the record. Power and IR drop stopped because the workload ran at the
bench's default period of 6.667 ns, and the grade's configurations then gave
the workload the period of 6.06 ns. The record needs a run with
``--record``. Its setup slack was +0.305 ns and its hold slack +0.050 ns.
The top's sign-off was not run on this pass.
