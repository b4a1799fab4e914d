Bench run 01: BIST on the last edge of a table load (R-10)
==========================================================

Release 1.2 left design review item R-10 open. When ``bist_en`` rises so
that the BIST port's first register is high on the last advancing edge of a
table load, the sequencer takes the load as complete and the next boundary
after BIST retunes. The specification (BIST) called any load that overlaps
BIST incomplete, and the model overran that boundary. No bench run reached
the case.

Cause
-----

The RTL was read for the case. The last SRAM read of a load is at advancing
edge S and the pair registers take it at S + 1, where the table pair still
obeys ``functional_idle``. At the last edge, S + 4, only the tile loads the
last scatterer's prepared increment, and nothing in the tile reads the BIST
registers. The sequencer sets ``load_spoiled`` at every edge after the
boundary that finds ``functional_idle`` high, and ``load_complete`` takes
the flag as it stands before the last edge, so the case counts as complete.
The shadows and prepared increments then hold the whole entry, and the
retune plays the right table. The RTL of both configurations stays as it is.

A sweep of short BIST windows against loads and boundaries was written
outside the repository and run in the simulator: 326 windows at S = 5 with
continuous valid, opening from four entries before a boundary to S + 8
after it, one to four entries long, with the next boundary one to five
entries after the window. The model of release 1.2 differed from the RTL in
49 of them. 12 were the case of R-10. The other 37 came from ``load_ready``
being a register that is cleared by each edge that finds a BIST register
high and set again by the first edge that finds both low, so that it
follows the BIST registers one edge late:

* a boundary sample presented in the same cycle as the first high
  ``bist_en`` is strobed in the RTL and retunes, and the model overran it
  (19 windows),
* a boundary sample captured by the edge at which the second register falls
  overruns in the RTL, and the model retuned (18 windows).

Neither plays a wrong table. The first retunes with a load that was
complete before BIST began, and the second keeps the tones of the ramp that
played for one more ramp.

Fix
---

The specification (Table load, BIST) now gives the sequencer's two rules by
the edges that find either register high, and the interface description's
row for BIST while a bank plays follows it. The model's ``clock()``
follows them too. Its strobe copies see ``load_ready`` one edge behind the
BIST registers (``bist_last_edge``), a load is spoiled only by an edge after
its boundary edge that is not the edge that completes it, and an empty load
follows the same rule. With the new model the sweep found no difference in
the 326 windows, nor in four more sweeps with random gaps of one and two
cycles (seeds 1 to 4). At S = 4, with gaps, the old model differed in 37 and
39 of 306 windows (seeds 1 and 2) and the new one in none.

The bench run ``bist`` ends with a new part, after its earlier checks, so
the earlier part keeps its stimulus. It opens windows of two to six entries
one entry before the last advancing edge of a load, on it and one entry
after it, twelve times with and without gaps in the load. Then windows
open one entry before a boundary sample, with it or one entry after it, and
close with a boundary sample, one entry before it or two, each over a
complete load. The model counts each case, and the run fails if one is not reached::

   bist edges: 4 loads whose last advancing edge found the first bist register just risen, 2 boundary samples in stage 1 as it rose and 2 as the second fell

The line is the same at S = 5 and S = 4. The counts were first taken in the
testbench from copies of the model's state made before each edge. The
simulator then counted 4, 2 and 2, and the Verilator build of the sign-off
counted 0 of each, so the counts moved into the model, and Verilator gives
4, 2 and 2.

The run with the new bench and the model's old rule (the bookkeeping kept,
so that the bench compiles), and with the new model, from ``make
bench-runs`` and ``make bench-runs CONFIG=geneva16``:

.. list-table::
   :header-rows: 1

   * - Configuration
     - Old rule
     - New rule
   * - 20 targets
     - ``FAIL test=bist,seed=9 BENCH FAIL: bist: dac mismatch at core edge
       1755: valid 1 i 8191 q 2294, expected valid 1 i 5205 q -2416``
     - ``PASS test=bist,seed=9 results 847, output cycles 2491, latencies
       847, captures 2442, ring replies 407, status words 6, bist reads
       293, table words 0, boundaries 69 (25 overran)``
   * - 16 targets
     - ``FAIL test=bist,seed=9 BENCH FAIL: bist: dac mismatch at core edge
       1719: valid 1 i 3274 q -277, expected valid 1 i 1207 q 2380``
     - ``PASS test=bist,seed=9 results 773, output cycles 2395, latencies
       773, captures 2346, ring replies 391, status words 6, bist reads
       293, table words 0, boundaries 69 (25 overran)``

With the old rule, boundary 24 at edge 1747 of the 20-target run, the one
after the window on the last edge, overran in the model, where the RTL and
the new model retune. Every other run passed with the old rule at both sizes.

The bench at four scatterers
----------------------------

Two runs failed at S = 4 for reasons of the bench alone. ``prepared`` set
the even local scatterers to two thirds of full gain, which balances the odd
ones only at S = 5. At S = 4 the tile's tones summed to about -5,460,
the samples saturated and 340 one-step errors would not have shown. The
even ones now take the gain that balances the odd ones at any S, 10,922 at
S = 5 as before. The DAC cases of ``arith`` (the ECO's testbench patch) gave
the far ramp a tile sum of 40,950, which needs a gain over 14 bits at S = 4.
The sum is now 8,190 S, and the case far below the range takes the sample
whose z is at or just below -2,559,376, which is -1000 at S = 5 as before
and -1250 at S = 4. The run also fails if a range ramp needs a gain over
14 bits. At S = 5 every run other than ``bist`` keeps its stimulus and its
counts, and ``arith`` of the ECO still checks 88 of 88 DAC cases (80 at
S = 4).

Results
-------

``make test`` (16 runs of each configuration), ``make xcheck`` and ``make
xcheck CONFIG=geneva16``::

   geneva_top bench: 16 of 16 runs passed, 3.3 s in all
   geneva16_top bench: 16 of 16 runs passed, 2.4 s in all
   XCHECK PASS
   XCHECK PASS

The workload run prints ``FIGURE throughput_pct 100.0`` and ``FIGURE
latency_cycles 11`` in both. The ECO's bench (``make eco-sources``, then the
sign-off's ``lock``, ``design`` and ``bench`` of ``geneva_top_eco``) passed
its 16 bench items, and ``eco/dac_range_rtl.patch`` is unchanged.
``make check-sram-pins`` and ``make test-sram-pins`` passed.

The sign-off's ``bench``, ``coverage`` and ``mutants`` of the four levels:

.. list-table::
   :header-rows: 1

   * - Level
     - Bench items
     - Lines, branches (%)
     - Mutants, all and control
     - Survivors
   * - ``geneva_tile``
     - 15 of 15
     - 100, 100
     - 30 of 30, 17 of 20
     - 100, 106, 110
   * - ``geneva_top``
     - 16 of 16
     - 100, 99.349
     - 30 of 30, 20 of 20
     - none
   * - ``geneva16_tile``
     - 15 of 15
     - 100, 100
     - 30 of 30, 19 of 20
     - 107
   * - ``geneva16_top``
     - 16 of 16
     - 100, 99.349
     - 30 of 30, 20 of 20
     - none

Each level ended ``SIGNOFF PARTIAL``, with ``lock``, ``design``, ``bench``,
``coverage`` and ``mutants`` passed. The two branches that the tops miss are
the shift-mode bypasses of the reset synchronizer and of the tiles' reset
registers.
The 20-target tile keeps mutants 100, 106 and 110 of ``signoff/pending``.
The derivative's tile has one survivor, 107, which is scatterer 2's
``shadow_loaded`` stuck at 1, the change of mutant 110 in the same
scatterer RTL, so the proof of ``make prove-mutants`` covers it (run
again, PASS). Its counterpart of mutant 100 is caught by ``prepared``
(mutant 98), since scatterer 3 is the last of a tile at S = 4, and the
draw holds no counterpart of mutant 106. A row for 107 stands in ``signoff/pending``. No bench
check was added for a survivor.

Not checked
-----------

* The sweeps are not part of the repository and covered windows of one to
  four entries. The bench run covers the three cases with a few windows
  each.
* The empty-load change cannot be seen at the outputs, since nothing has
  played before an empty load, and the bench counts the overrun flag of such
  a boundary as uncertain.
* Gate simulation was not run with the new bench. Only the RTL was
  simulated.
* The bench passed at S = 2 and S = 3 in copies with the package changed,
  with and without the ECO's patches. No layout exists at those sizes.
