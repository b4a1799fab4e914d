Power 08: the 165 MHz grade on the workload
===========================================

The grade's top takes 42.40 mW on the workload at 165 MHz, against
40.54 mW for release 1.3 at 150 MHz, 4.6% more for 10% more clock. Per
advancing cycle the two take the same energy within 0.3%. The tile takes
6.78 mW against 6.61 mW, and 145.5 pJ per advancing cycle against 148.0 pJ.

Both reports come from ``make power-report`` on the sign-off output in the
working folder::

   make power-report POWER_TILE=geneva16_tile POWER_TOP=geneva16_top POWER_FLAGS=--tile-cycles=u_gate_root.u_cell.GCLK
   make power-report POWER_TILE=geneva16_165_tile POWER_TOP=geneva16_165_top POWER_FLAGS=--tile-cycles=u_gate_root.u_cell.GCLK

The derivative's layouts are release 1.3's (run ``release-1.3``). The
grade's are those of run ``geneva16_165-03`` (tile DEF ``c271cb01...``, top
DEF ``439a660c...``), whose sign-off ran the workload with the bench's clock
at 6.06 ns. Power is at the typical corner, as the sign-off gives it.

Workload
--------

The bench's run ``test=workload,seed=1`` gives the same 584 results at both
clocks, but the ring clock stays at 40 ns, so the table fills take more core
cycles at 6.06 ns. The grade's run lasts 13,469 ns (2,223 cycles) against
13,989 ns (2,098 cycles), and the tile's root gate opens in 28.3% of its
cycles against 29.8%. That rate, from the sign-off's activity, is
4.662e7 open cycles a second against 4.468e7, or 628 and 625 advancing cycles
in each run.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3, 150 MHz
     - Grade, 165 MHz
   * - Top, power on the workload
     - 40.54 mW
     - 42.40 mW
   * - Top, of it in the four tiles
     - 26.45 mW
     - 27.13 mW
   * - Top, energy per advancing cycle
     - 907.3 pJ
     - 909.3 pJ
   * - Top, energy per clock cycle
     - 270.3 pJ
     - 256.9 pJ
   * - Tile, power on the workload
     - 6.61 mW
     - 6.78 mW
   * - Tile, energy per advancing cycle
     - 148.0 pJ
     - 145.5 pJ
   * - Tile, clock tree per advancing cycle
     - 16.2 pJ
     - 15.1 pJ

The top's own logic outside the tiles takes 15.26 mW against 14.09 mW. The
capture-monitor pipeline and the shared clock trunk run on every clock, so
they scale with the clock and not with the advance rate. The tile's energy per
advancing cycle is 1.7% lower, 1.1 pJ of it in the clock tree. The
arithmetic units take the same energy per advance within 2%. The cause of
the clock tree's difference was not traced.

Not covered: glitch power (the activity comes from a run without cell
delays), and workloads other than the bench's run.
