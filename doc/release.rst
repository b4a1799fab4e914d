Releases
========

After release 1.2
-----------------

Release 1.2 stands as released, and no new hand-off was made. Its open
items have since been worked on without a change to its RTL or layout:

* The specification's BIST rules now say what the sequencer does, which
  release 1.2 already does. A table load whose last advancing edge is the
  first to find the BIST port's first register high is complete, and
  ``load_ready`` follows the BIST registers one edge late, so a boundary
  sample captured as ``bist_en`` first rises still retunes and one captured
  as the second register falls overruns (design review, R-10, run
  ``bench-01-bist-load-edge``). No case plays a wrong table.
* The kit's whole DRC deck, its density rules and both antenna decks ran on
  the release 1.2 GDS. They find only density and the kit SRAM's off-grid
  Metal1 pin shapes, and no antenna violation (run ``drc-02-kit-deck-1.2``).
  The integration notes give the block's density per layer for the chip's
  fill.
* The clock insertion delay of the ECO top is 1.877 ns slow and 0.821 ns
  fast, as the release run printed (design review, R-11).

The 16-target derivative ``geneva16`` has passed its first full sign-off
and is not released (README).

Release 1.2
-----------

Release 1.2 makes the DAC interface symmetric and prepares the block for
metal-only changes. Its base is release 1.1 with spare cells at both levels,
the BIST write nets built as planned trees and the core reset synchronizer
at a fixed place, signed off at both levels at commit ``df63365`` (run
record ``eco-01-base``). The DAC range change is a metal-only ECO on the
top's base (run ``eco-02-dac-range``), and the tile is the base's. The views
were built by ``make handoff`` from commit ``216f68d`` in a clean
checkout, after ``make signoff`` had built the base, applied the ECO and
signed off every level from commit ``4c3152b`` with an empty build folder
at eight threads (run record ``release-1.2``).

.. list-table::
   :header-rows: 1

   * - Run
     - ``geneva_tile``
     - ``geneva_top`` (base)
     - ``geneva_top_eco``
   * - ``make signoff``
     - SIGNOFF PASS, 28 checks passed
     - SIGNOFF PASS, 30 checks passed
     - SIGNOFF PASS, 31 checks passed
   * - ``signoff run --release``
     - SIGNOFF PASS, 29 checks passed
     - not run (the base is not handed off)
     - SIGNOFF PASS, 32 checks passed

The hand-off's top is the ECO's layout, and its contents are those of
release 1.0 below. What changed for integration:

* ``dac_i`` and ``dac_q`` lie in -8191 to 8191, and -8192 is never driven.
  A result that rounds to -8192 or below leaves as -8191. Rounding, latency,
  throughput, ``dac_valid`` and the zeros before the first result are those
  of release 1.1.
* ``dac_i[0]`` and ``dac_q[0]`` are driven through five spare gates after
  the DAC register and keep 1.4 ns of the east output budget at the slow
  corner. The other DAC bits and ``dac_valid`` come straight from their
  registers.
* The top's GDS differs from the base only in Metal1 to Metal4 and Via1 to
  Via3, the masks that a metal-only respin of this change would cut. The
  base's cells, pins, pin order, outline and clock tree are kept, as are
  Via4, Metal5, TopVia1 and TopMetal1.
* Both levels carry spare cells for later ECOs (58 modules in each tile, 97
  at the top, 18 gates and one scan flop each). The ECO used 28 gates of
  top modules 47 and 53.
* The block takes 41.15 mW on the workload, 1.19 mW of it in the spare
  cells, under the goal of 43.4 mW.

Open items of release 1.2:

* The top's utilization of 28.8% (33.5% with spare cells) against the
  specification's 62%.
* Tile mutants 100, 106 and 110 survive the sign-off's mutant check; 106
  and 110 are proved to change no output, and 100 cannot be reached by any
  strobe that the sequencer allows.
* The sequencer and the specification disagree on a table load whose last
  advancing edge meets the start of BIST (design review, R-10).
* The shift-mode view item of the reset ports, and the block's missing
  fill, as in release 1.1. The stricter antenna deck and the kit's whole
  DRC deck were not run on the release 1.2 GDS.

Release 1.1
-----------

Release 1.1 is release 1.0 with lower power, at the same frequency, outline,
function and pins. The views were built by ``make handoff`` from commit
``8092b63`` in a clean checkout, whose manifest states a clean tree,
after ``make signoff`` had built and signed off both levels from commit
``36625d7`` with an empty build folder at eight threads (run record
``release-1.1``). The commits between the two change only documents and the
recorded figures, so the layouts are those that were signed off.

On the workload run of the testbench the block takes 40.15 mW at the typical
corner, against 48.30 mW in release 1.0, and each tile 6.72 mW against 7.64.
Most register groups that only hold now sit behind a clock gate with their
own load condition, each tile has one clock gate at its clock pin, and an
SRAM's write data and mask pins move only when that SRAM is written. The
specification's clock gating section lists the groups, and runs
``power-01`` to ``power-06`` record each step.

.. list-table::
   :header-rows: 1

   * - Run
     - ``geneva_tile``
     - ``geneva_top``
   * - ``make signoff``
     - SIGNOFF PASS
     - SIGNOFF PASS
   * - ``signoff run --release``
     - SIGNOFF PASS
     - SIGNOFF PASS

The contents are those of release 1.0 below. What changed for integration:

* The tile's clock latency rose by about 0.26 ns with its root gate, and the
  views give the new figures. The top's insertion delay fell to 1.883 ns at
  the slow corner.
* ``MANIFEST`` names a clean commit, and ``make handoff`` refuses a work
  tree that differs from it.

Open items of release 1.1:

* The top's utilization of 28.6% against the specification's 62%.
* Four surviving mutants of the tile (33, 100, 106 and 110), which the
  locked testbench of this release does not catch.
* The core reset is buffered as a string of buffers, with 0.58 ns of
  recovery slack at the slow corner.
* The block holds no fill. The DRC runs did not check density, and the
  tile's release run left out the kit's extra rules.

After the release, with no file of the hand-off changed:

* The view comparison had read the tile's view as 0.064 ns optimistic in
  input hold on the ``scan_in`` pins at the fast corner, and that item was
  open at the release. The offset was the comparison's: its two timings of
  the top counted the port budgets from different registers. Corrected, the
  comparison passes on the released views, which agree with flat timing
  within 4 ps on every signal pin of every tile (run
  ``handoff-02-view-reference``).
* The stricter antenna deck that counts no diode found no violation in the
  released GDS of either level (run ``antenna-02-strict-1.1``).
* Tile mutants 106 and 110 were proved to change no output of a scatterer
  with free inputs (run ``formal-01-load-flag``); they stay listed, since
  the sign-off's mutant check counts them as survivors.
* Each table SRAM's write data and mask pins were checked to stay low unless
  it is written, on every bench run (run ``sram-pins-01``).
* The kit's whole DRC deck was run by hand on the released GDS (run
  ``drc-01-kit-deck-1.1``). The tile breaks only the density rules, the
  extra rules included. The top breaks the density rules and, inside the
  kit's SRAM cell, the off-grid rule of the Metal1 pin layer (1,024 shapes
  in each SRAM). Neither level meets density without fill.
* The view comparison was extended to shift mode. Through the views the
  paths from the top's reset ports, bounded in that mode by a maximum delay
  that ignores clock latency, are 0.680 ns optimistic at the slow corner,
  with at least +20.6 ns of flat slack; that item is open (run
  ``handoff-03-shift-mode``).

Release 1.0
-----------

Release 1.0 hands Geneva-RTS to chip integration as one hard block,
``geneva_top``, with its tile ``geneva_tile`` as a second level. Both levels
were built from commit ``1ec5eb1`` in a clean checkout with an empty build
folder, by ``make signoff`` and ``make handoff`` at eight threads, and signed
off by the sign-off command (run record ``release-1.0``).

Contents
~~~~~~~~

``make handoff`` writes the views of both levels to ``build/handoff/``, with
a ``MANIFEST`` that names the commit and the SHA-256 checksum of each file.
The integration notes describe each view and how to use it.

.. list-table::
   :header-rows: 1

   * - View
     - Files of each level
   * - Layout
     - ``LEVEL.gds``, the top's merged with the tiles and the kit's SRAM
       layout
   * - Abstract
     - ``LEVEL.lef``, with each signal pin's antenna figures and the supply
       pins on TopMetal1
   * - Timing
     - ``LEVEL_slow.lib``, ``LEVEL_typical.lib``, ``LEVEL_fast.lib``, each
       written in a session with only its corner loaded
   * - Netlist
     - ``LEVEL.v``
   * - Parasitics
     - ``LEVEL_slow.spef``, ``LEVEL_typical.spef``, ``LEVEL_fast.spef``, one
       nominal extraction with the capacitance spread of each corner
   * - Constraints
     - ``LEVEL.func.sdc``, ``LEVEL.shift.sdc``
   * - Pin order, straps and figures
     - ``LEVEL.pins``, ``LEVEL.straps``, ``LEVEL.figures``

Verdicts
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Run
     - ``geneva_tile``
     - ``geneva_top``
   * - ``make signoff``
     - SIGNOFF PASS
     - SIGNOFF PASS
   * - ``signoff run --release``
     - SIGNOFF PASS
     - SIGNOFF PASS

The top meets the outline goal at 2517.12 x 1258.74 um (3,168,400 um2),
with +0.095 ns of setup and +0.072 ns of hold, and the tile at 705.60 x
608.58 um with +0.299 ns and +0.077 ns. The project's own checks pass, the
top's utilization excepted.

Open items
~~~~~~~~~~

* The top's logic fills 28.6% of the area that the tiles, the SRAMs and
  their halos leave free, against the specification's 62%. The die is set by
  the tile block and by the vertical routing beside the SRAM column, and the
  top holds about a third of its planned logic (``signoff/pending``).
* Three mutants of the tile and one of the top survive. None can be seen at
  the ports by the reasoning of run ``mutants-01``, but no proof settled them
  (``signoff/pending``).
* The ``bist_rdata`` registers arrive 0.405 ns after the mean of the top's
  port registers at the slow corner, against the sign-off's limit of 0.5 ns.
* The block holds no fill. The DRC runs did not check density, and the
  tile's release run left out the kit's extra rules.
* The stricter antenna deck that counts no diode was run by hand over the
  top GDS and found no violation, but it is not part of ``make signoff``. No
  layout at another size than S = 5 has been built.
* The parasitics of every corner come from one nominal extraction with the
  capacitance spread of the corner.
