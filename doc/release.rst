Releases
========

After release 1.5
-----------------

Release 1.5 stands as released. Its RTL let a core reset move the table
SRAMs' pins between ``clk_core`` edges, inside the SRAM's setup and hold
window, since the registers that drive them were cleared asynchronously
(design review, R-26 and R-29). The sources now give those units a copy of
the core reset whose assertion is clocked, which they take as a synchronous
clear (specification, Reset), in every configuration, and every top was laid
out again:

* The tiles keep the layouts of their releases, and the tops keep their
  dies, pins and TopMetal1 straps.
* The tops with the DAC range and with the clip flag are laid out from
  their own patched sources through the top's flow, like their bases. The
  ECO scripts of releases 1.2 and 1.5 stay in ``eco/`` and run at commit
  ``057b6a7``, where ``make eco``, ``make geneva16_top_eco`` and
  ``make geneva16_165_top_eco`` apply them to the released bases.
* The clip event is registered in the combiner, as at 8 targets, so that
  the grade's top with the flag meets its period. The status is the same in
  every cycle.
* The 165 MHz grade's design descriptions give ``clk_core`` at 6.06 ns, so
  its bench, coverage and mutant runs run at the grade's clock.
* The flows of the grade and of the 8-target top hold nets to 0.8 ns edges.
  The 20-target tops' routed repair reads the slow corner's wire
  capacitance, as the 16-target tops' does, and the 20-target and 8-target
  tops repair limits on the extracted wires, as the grade's do.

These levels are not released. Run ``reset-02-clear-timing`` records their
sign-off, ``reset-01-sram-pins`` the clocked reset's first layouts and
``bench-02-grade-clock`` the grade's function checks.

Release 1.5
-----------

Release 1.5 adds status bit 25, a sticky DAC clip flag, to both 16-target
tops as a metal-only ECO on their spare cells (specification, The DAC clip
flag): ``geneva16_top_eco`` on release 1.3's ``geneva16_top`` at 150 MHz
and ``geneva16_165_top_eco`` on release 1.4's top at 165 MHz. The tiles are
those of releases 1.3 and 1.4. ``make geneva16_top_eco`` and
``make geneva16_165_top_eco`` build each base through its configuration and
then the ECO, whose RTL, model and bench changes are patches on the
derivative's sources:

* The flag's event, its accumulator, held bit and sticky bit, and the
  reply's bit 25 use 22 and 23 spare cells, three spare flops among them.
  The sticky flop moves to a ``clk_ring`` leaf, the one change to a clock
  tree, and all three flops join scan chains of their own clocks.
* Every base cell keeps its master and place, and the pins, the outline and
  the grid layers stay as in the base. Tapped nets keep their wiring and
  gain a branch below Metal5.
* The bench compares bit 25 with the model in every status check, and five
  directed runs stand as a further bench of both ECO levels.

The ECO's record is run ``eco-04-clip-flag``, and the design review's
section on the flag gives D-15 to D-25. ``make handoff-geneva16_top_eco``
and ``make handoff-geneva16_165_top_eco`` write the views with the
release's tile into ``build/handoff16-eco/`` and ``build/handoff165-eco/``.
The record ``release-1.5`` gives the sign-off of all nine levels.

Release 1.4
-----------

Release 1.4 is the 165 MHz grade of the 16-target derivative,
``geneva16_165_tile`` and ``geneva16_165_top``, built by
``make geneva16_165`` from the derivative's patched copy of the sources with
``clk_core`` at 6.06 ns in functional mode (specification, The 165 MHz
grade). Its top is the module and macro ``geneva16_top`` with release 1.3's
die, pins and TopMetal1 straps, so it takes the derivative's place on the
chip. The RTL is the derivative's, with the tile renamed:

* The tile's budgets for ``strobe`` and ``rst_core_n`` give up the 0.607 ns
  by which the period shrinks, and the tile keeps its time inside (design
  review, D-9).
* Each pair's SRAM clocks are tapped one level further up the tree, 0.49 to
  0.53 ns ahead of the read registers, and SRAM inputs with slow edges get a
  buffer at the pin (runs ``geneva16_165-02`` and ``geneva16_165-03``).
* Each tile input has an antenna diode beside its pin, and the top's routed
  repair takes the limits once more on the extracted wires.

The sign-off of ``make signoff`` on commit ``654779f`` and the release runs
of both grade levels gave SIGNOFF PASS (run record ``release-1.4``).
``make handoff-geneva16_165`` writes its views into ``build/handoff165/``,
and the integration notes give what differs from release 1.3. The kit's
whole DRC deck and its antenna decks ran on its GDS (run
``drc-04-kit-deck-geneva16_165``). Power on the workload is 42.40 mW at
165 MHz against 40.54 mW at 150 MHz, the same energy per advancing cycle
within 0.3% (run ``power-08-grade``).

The flow was cleaned up before the grade (design review, R-17 and R-18):
the layout program's own commands stand behind ``tools/``, and the options
and settings files that only rejected trials used are gone. Every released
level's DEF and GDS kept its hash across both changes (runs
``flow-01-tool-commands`` and ``flow-02-trial-options``). Releases 1.0 to 1.3
stay buildable.

Release 1.3
-----------

Release 1.3 is the 16-target derivative, ``geneva16_tile`` and
``geneva16_top``, built by ``make geneva16`` from a patched copy of the
sources (specification, The 16-target configuration). Its RTL is that of
its first pass (run ``geneva16-01-first-pass``), and its outline is new:

* The top's die is 2,365.92 x 1,183.14 um (2,799,215 um2), under the goal of
  2,810,000 um2, where the first pass took 3,130,700 um2. Each pair mouth is
  51.58 um high, with pin-side halos of 5 um and strips of 11 rows, against
  69.14 um (runs ``geneva16-02`` to ``geneva16-06``).
* The tile takes the top's height at 68%, 631.20 x 570.78 um (360,276 um2,
  goal 367,500), with its TopMetal1 straps on the top's grid in all four
  orientations.
* Each BIST write repeater stands at the SRAM pins that it drives, and the
  BIST write registers and their kept trunk buffers stand beside the BIST
  pins in the south of the east strip.
* The rails' stacks inside the SRAM column are taken out before global
  routing. The static drop of the top is 0.54% at most.
* Each pair's SRAM clock pins hang on one buffer fed from its capture
  gate's clock, so the SRAMs are clocked ahead of the read registers. The
  worst SRAM read went from +0.021 to +0.466 ns at the slow corner (design
  review, R-14, run ``geneva16-05``).
* The repair on the routed design aims past the slow corner's wire
  capacitance (design review, D-5).

The sign-off of ``make signoff`` on commit ``00621a1`` and the release runs
of both derivative levels gave SIGNOFF PASS (run record ``release-1.3``).
``make handoff-geneva16`` writes its views into ``build/handoff16/``, and
the integration notes give what differs from the 20-target block. The
kit's whole DRC deck and its antenna deck ran on its GDS (run
``drc-03-kit-deck-geneva16``).

Findings of the review of the first pass were settled for this release:
the derivative tile's lower power comes from its run of the workload, which
advances more often (design review, R-13, run ``power-07-derivative``), and
the tile view's shift-mode reset arc is right at both sizes (design review,
R-15, run ``handoff-04-reset-arc``). Releases 1.0 to 1.2 stay buildable, and
the 20-target base keeps the hashes of run ``eco-01-base``.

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
  fill. The stricter antenna copy drops the protected limits, so release 1.1,
  which was checked with the copy alone, had those limits unchecked (design
  review, R-12).
* The clock insertion delay of the ECO top is 1.877 ns slow and 0.821 ns
  fast, as the release run printed (design review, R-11).

The 16-target derivative ``geneva16`` then passed its first full sign-off,
on commit ``0575324`` (run record ``geneva16-01-first-pass``), and became
release 1.3.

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
at eight threads (run record ``release-1.2``). The ECO's sign-off compares
its layout with the base and with the changed RTL and the netlist
synthesized from it. The project's own checks of that run passed except the
top's utilization and the shift-mode item of the view comparison.

.. figure:: layout.png
   :width: 400

   The ECO top ``geneva_top_eco`` of release 1.2, run ``release-1.2``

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
  registers, all within the east output budget (interface document,
  integration notes).
* The top's GDS differs from the base only in Metal1 to Metal4 and Via1 to
  Via3, the masks that a metal-only respin of this change would cut. The
  base's cells, pins, pin order, outline and clock tree are kept, as are
  Via4, Metal5, TopVia1 and TopMetal1, and every layer below Metal1. The
  pins and outline are those of release 1.1.
* Both levels carry spare cells for later ECOs (58 modules in each tile, 97
  at the top, 18 gates and one scan flop each), as the specification's
  section on spare cells and ECOs and the floorplan document describe. The
  ECO used 28 gates of top modules 47 and 53.
* The block takes 41.15 mW on the workload, against 40.15 mW in release
  1.1 and under the goal of 43.4 mW. Of the 41.15 mW, 1.19 mW is taken by
  the spare cells, whose flops' clock pins toggle.

The combiner's new range and the testbench's new model and directed cases
are the patches ``eco/dac_range_rtl.patch`` and ``eco/dac_range_tb.patch``,
which ``make eco`` applies to a copy of ``rtl/`` and ``tb/``, so ``rtl/``
stays the base's RTL. The tile's settings hold its outline at that of
release 1.0:

.. list-table::
   :header-rows: 1

   * - Level
     - Die (um)
     - Core (um)
     - Core area (um2)
     - Utilization
   * - ``geneva_tile``
     - 705.60 x 608.58
     - 696.00 x 601.02
     - 418,310
     - 69.7% placed
   * - ``geneva_top``
     - 2517.12 x 1258.74
     - 2497.92 x 1243.62
     - 3,106,463
     - 28.8% of the area that tiles, SRAMs and halos leave free

Closed in release 1.2:

* The DAC range is symmetric. The metal-only ECO on spare cells adds,
  removes, resizes and moves no cell and routes only the 64 nets that it
  touches (runs ``eco-02-dac-range`` and ``release-1.2``).
* Both levels carry spare cells, placed by a rule over each level's
  standard-cell area with at least two modules within 100 um of every point
  (run ``eco-01-base``).
* The BIST write nets are built as a trunk with one repeater per pair, and
  the worst path through a BIST write pin went from +0.091 to +2.93 ns
  (design review, R-5).
* The flat timing check counts the top's port budgets from the clock
  source, as the view comparison does (R-6).
* Tile mutant 33 is killed by the new bench run ``prepared`` (R-7).
* ``make test`` starts the ``power_up`` run from four random states, and all
  of them pass (R-8).
* The core reset synchronizer stands at a fixed place, at most 14 buffers
  deep, with +2.99 ns of recovery slack (R-9).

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
SRAM's write data and mask pins move only when that SRAM is written.
Release 1.1 changes the RTL for power only, and each change names the power report that
calls for it (runs ``power-01`` to ``power-05``). Runs ``power-01`` to
``power-06`` record each step. The function is unchanged, as the locked
testbench, the gate simulations and the sign-off's equivalence and RTL
checks show. The specification's clock gating section lists the groups.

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
  tree that differs from it (design review, R-1).

Closed in release 1.1:

* The block's power on the locked workload fell from 48.30 to 40.15 mW
  (runs ``power-02`` to ``power-06`` and ``release-1.1``). The BIST port,
  the sequencer, the core port, the ring node and the feeder clock their
  holding registers only when they load. The tiles load their prepared
  increments, gains and load registers only when those change, and each
  tile's tree stops outside advancing cycles. The top's share of gated
  registers rose from 33% to 65%.
* The port registers lie within 0.165 ns of the mean clock arrival, where
  the ``bist_rdata`` registers stood 0.405 ns after it.
* Gating the arithmetic of disabled scatterers was tried and removed,
  because the workload streams samples only while every scatterer is
  enabled (run ``power-04-idle-arithmetic``).
* ``make path-excerpts`` quotes the worst paths of each level, and the
  release record carries them (design review, R-2).
* The worst SRAM read path into a pair read register meets with +0.118 ns,
  against +0.095 ns in release 1.0 (R-3). The floorplan document explains
  why the core reset is buffered as a string (R-4).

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

The RTL was frozen with five scatterers per tile, the largest size that the
specification accepts, at commit ``0f65976``. Two later changes, each with a
reason from a test or a review, leave the synthesized logic as it was. The
quarter-wave tables are labelled and generated by
``rtl/gen/quarter_wave_tables.py`` (``make check-tables``), and the
sequencer's assertions are held off while its reset is asserted.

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

Power
-----

Power is the sign-off's figure at the typical corner with the extracted
parasitics, on the bench run ``test=workload,seed=1`` (15,189 ns), with each
tile counted at its own run's power. ``make power-report`` breaks it down by
unit and class from the sign-off's power tables. The 1.0 figures come from
run ``power-01-baseline`` on the release 1.0 layouts, the 1.1 figures from
run ``release-1.1`` and the 1.2 figures from run ``release-1.2`` on the
ECO's layout. Each tile's 6.73 mW in 1.2 includes 0.10 mW in its spare
cells.

.. list-table::
   :header-rows: 1

   * - Unit (mW)
     - 1.0
     - 1.1
     - 1.2
   * - Four tiles, with the top's clock branch to their pins
     - 30.74
     - 26.98
     - 27.09
   * - Capture-monitor pipeline
     - 6.58
     - 6.99
     - 6.82
   * - Top's shared clock trunk
     - 1.92
     - 1.30
     - 1.56
   * - Feeder
     - 1.32
     - 1.02
     - 1.03
   * - Combiner
     - 1.06
     - 1.01
     - 1.03
   * - Four table pairs with their SRAMs
     - 2.61
     - 1.46
     - 1.38
   * - BIST port, with the write repeaters in 1.2
     - 2.07
     - 0.57
     - 0.67
   * - Sequencer
     - 1.12
     - 0.39
     - 0.37
   * - Ring node and core port
     - 0.83
     - 0.39
     - 0.38
   * - Reset synchronizers
     - 0.06
     - 0.05
     - 0.04
   * - Top's spare cells
     -
     -
     - 0.78
   * - Block
     - 48.30
     - 40.15
     - 41.15

.. list-table::
   :header-rows: 1

   * - Class, whole block (mW)
     - 1.0
     - 1.1
   * - Clock tree
     - 7.87
     - 5.20
   * - Clock gates
     - 0.60
     - 0.15
   * - Registers
     - 22.01
     - 18.17
   * - Combinational
     - 16.08
     - 16.06
   * - SRAMs
     - 1.74
     - 0.59

The capture-monitor pipeline is a pass-through with no valid, so its two
160-bit stages load in every cycle and their buffers carry the bus across
the die. Its power is reported and kept. The tiles' arithmetic works on real
samples whenever they advance, so their combinational power stays.

Rebuilding a release
--------------------

Releases 1.0 and 1.1 rebuild from their commits. A checkout of commit
``1ec5eb1`` (release 1.0) or ``36625d7`` (release 1.1, figures committed in
``8092b63``) with an empty ``build/`` rebuilds and signs off its release with
``make signoff THREADS=8`` (run records ``release-1.0`` and
``release-1.1``). The base of release 1.2 rebuilds from the sources as they
stand, because its change lives in ``eco/`` as patches that ``make eco``
applies to a copy. ``make eco`` refuses a base whose DEF or GDS differs from
the hashes in run record ``eco-01-base``.

Release 1.3 rebuilds from commit ``00621a1`` with ``make geneva16`` and signs
off with ``make signoff THREADS=8``, which signs off the 20-target levels too
(run record ``release-1.3``).

Release 1.4 rebuilds from commit ``654779f`` with ``make geneva16_165`` and
signs off with ``make signoff THREADS=8``, which signs off every earlier
level too (run record ``release-1.4``). Releases 1.2 and 1.3 rebuild from it
to the same DEF and GDS.

Release 1.5 rebuilds from commit ``cd53e3f`` with ``make geneva16_top_eco``
and ``make geneva16_165_top_eco``, and ``make signoff THREADS=8`` signs off
all nine levels (run record ``release-1.5``). Releases 1.2 to 1.4 rebuild
from it to the same DEF and GDS, and each ECO stage refuses a base that
differs from run ``eco-03-clip-bases``.
