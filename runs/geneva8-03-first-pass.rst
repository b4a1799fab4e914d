Run geneva8-03: the 8-target derivative's first full pass
=========================================================

Both levels of ``geneva8`` were built by ``make CONFIG=geneva8 THREADS=8``
with the adopted row floorplan of run ``geneva8-02-floorplan``, and signed
off by ``signoff run`` with ``--record`` at commit ``fea70ad``. The top's
GDS has the SHA-256 ``7cdac595...`` and the tile's ``653d9950...``. Both
levels gave SIGNOFF PASS, in both modes at the slow and fast corners::

   SIGNOFF PASS geneva8_tile: 27 passed; not applicable: frozen, macros, rebuilt, levels, goals, faults, record
   SIGNOFF PASS geneva8_top: 30 passed; not applicable: frozen, rebuilt, faults, record

Counts
------

.. list-table::
   :header-rows: 1

   * - Level
     - Synthesized (plan)
     - Placed, without spares
     - Spare cells
     - Final, with clock tree, repairs and diodes
     - Cell area, with scan flops
   * - ``geneva8_tile``
     - 10,580 (10,700)
     - 11,299, 152,996 um2
     - 875 in 35 modules, 9,399 um2
     - 12,700
     - 146,934 um2 at the floorplan
   * - ``geneva8_top``
     - 4,938 (5,000)
     - 8,448, 160,306 um2
     - 3,575 in 143 modules, 38,400 um2
     - 13,259
     - 127,663 um2 at the floorplan

The tile is 490.56 x 457.38 um (224,372 um2) at 67.9% at the floorplan and
70.7% placed (75.1% with its spares), and the top 2,275.20 x 1,137.78 um
(2,588,677 um2, aspect 1.9997). The top's cells fill 19.8% of the area that
the tiles, SRAMs and halos leave free, which stays pending: the die is set
by the tiles' row and the pair grid (``make check-utilization``).

Timing
------

Placed timing at the slow corner, with scan flops, clock gates, OCV and
uncertainty in and ideal clocks, was -0.314 ns, 4.7% of the period; after
the tree +0.467 ns and at global route +0.480 ns, with 5 tracks over the
adjusted capacity and no edge without a free track. Detailed routing ended
with no violation and no antenna violation after one round of antenna
repair, which added 14 diodes.

.. list-table::
   :header-rows: 1

   * - Figure (ns)
     - ``geneva8_tile``
     - ``geneva8_top``
   * - Setup, functional, slow corner
     - +0.296
     - +0.476
   * - Hold, functional, fast corner
     - +0.058
     - +0.094
   * - Setup and hold, scan shift
     - +43.629 and +0.058
     - +5.485 and +0.094
   * - Flat timing across the hierarchy, functional setup and hold
     - +0.229 and +0.173, both in ``u_tile0``'s mixer
     -
   * - ``clk_core`` insertion, slow and fast
     - 2.088 and 0.957 over 5,113 registers
     -
   * - Skew across the tiles, slow and fast
     - 0.110 and 0.052 over 3,584 registers
     -

The worst setup path of the tile runs from the strobe pin into scatterer
1's phase accumulator, and the top's from the combiner's stage 10 sums
through the rounding into the DAC register::

   geneva8_tile, func, slow_1p08V_125C, setup
   Startpoint: strobe (input port clocked by clk_core)
   Endpoint: g_scatterer[1].u_scatterer.phase[30]$_DFF_PN0_
                                           0.2957   slack (MET)

   geneva8_top, func, slow_1p08V_125C, setup
   Startpoint: u_combiner.east_sum_i[1]$_DFF_P_
   Endpoint: u_combiner.dac_i[9]$_DFF_PP0_
        1  153.6479    0.4942    0.4781    7.1295 ^ rebuffer5295/X (sg13g2_buf_2)
                                           0.4760   slack (MET)

The worst hold paths are the tile's ``load_word[53]`` into its load register
(+0.058 ns) and the top's ``adc_q[13]`` into the feeder's capture register
(+0.094 ns), both at the fast corner. ``make path-excerpts
PATH_TILE=geneva8_tile PATH_TOP=geneva8_top`` quotes every worst path.

Power, drop and checks
----------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``geneva8_tile``
     - ``geneva8_top``
   * - Power on the workload, typical corner
     - 5.00 mW
     - 34.71 mW, 20.32 mW of it in the SRAMs
   * - Static IR drop, worst rail
     - 0.052%
     - 0.504%
   * - Bench, throughput and latency
     - 100%, 11 advancing cycles
     - 100%, 11 advancing cycles
   * - Mutants caught, all and control
     - 29 of 30, 18 of 20
     - 29 of 30, 20 of 20
   * - Longest scan chain
     - 216 flops
     - 347 flops, ring chain 133

The project's checks (``make checks xcheck CONFIG=geneva8
CHECKS=build/checks8``) passed: flat timing, clock tree, scan shift through
all 21 chains, the CI gate, the abstracts' antennas and the four-state
check. Utilization and the floorplan check are open on the top's utilization
row, and the view comparison on the tile view's shift-mode reset arc, which
reads 0.442 ns optimistic at ``u_tile0`` like the released tiles' (pending
list). Both netlists were proved equivalent to the RTL by the equivalence
checker, and the sign-off's own equivalence passed at both levels.

The kit's decks on the top's GDS, run by hand and not part of ``make
signoff``, are in run ``drc-06-kit-deck-geneva8``.

What failed or was not run
--------------------------

* The four surviving mutants of the prepared increment's load flag (tile 21,
  104 and 111, top 26) are pending with the scatterer's proof (run
  ``geneva8-01-function``).
* No hand-off views were written (``make handoff`` for ``geneva8`` has no
  folder of its own yet) and no release run was made.
* The whole ``make signoff`` was not run in this job. The released levels'
  layouts were rebuilt in a clean checkout by the CI run of the design
  review's R-25 and compared with their release hashes.
