Review 01: the static drop, the global-route overflow and the worst path of release 1.4
========================================================================================

Three figures of the grade's top in run ``release-1.4`` (the clean run of
commit ``654779f``) had no traced cause: the static drop on VDD, the
global-route overflow and the worst setup path into the DAC register. This
review reads them against release 1.3's top (``geneva16_top``) from the same
run. No layout, constraint or flow setting was changed, and both released
layouts stay as they are. Drop, power and timing figures are the sign-off's
of that run; overflow figures are the flow's own global route. Re-runs of
the clock tree and global-route stages were made in a scratch folder outside
the work tree, from a copy of commit ``654779f``, on copies of the run's
``5_place`` and ``6_cts`` databases; none of their layouts is a candidate.

Three read-only reports were added for this review:

* ``flow/checks/rail_drop.py`` takes the worst node of the sign-off's drop
  map, lists the cells on its Metal1 rail between two feed points with their
  power, and gives each cell's share of the drop at that node on a uniform
  rail fed at both ends::

     python3 flow/checks/rail_drop.py <sign-off level>/ir/VDD.voltage.csv <sign-off level>/power/instances.tsv --feeds 1445.76 2321.28

* ``flow/checks/congestion_regions.tcl`` splits a stage's congestion reports
  by region (west strip, tiles, channels, logic column, each pair mouth's
  west end, middle and east end, SRAM bodies, east strip) and direction::

     CONGESTION_DB=<level>/7_groute.odb CONGESTION_REPORTS="<level>/reports/7_groute_congestion.rpt <level>/reports/7_groute_congestion_final.rpt" $(CHECK_PNR) flow/checks/congestion_regions.tcl

* ``flow/checks/dac_cone.tcl`` finds the combiner's stage 11 cone
  backwards from the D pins of ``dac_i`` and ``dac_q`` to the first
  registers, and gives where the sums, the cone and the DAC register stand,
  and each cell of a given path with its step from the one before::

     CONE_DB=<level>/final.odb CONE_PATH="<instances>" $(CHECK_PNR) flow/checks/dac_cone.tcl

``$(CHECK_PNR)`` is the layout program of the project's checks (see the
tools' README).

R-20: static drop on VDD
------------------------

The sign-off's IR reports of run ``release-1.4`` give both rails of both
tops. The figure of 0.54% that the release's tables give for release 1.3
is VSS; release 1.4's 0.79% is VDD. VDD rose 2.2 times, and VSS fell:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3 (``geneva16_top``)
     - Release 1.4 (``geneva16_165_top``)
   * - Power on the workload, as the solver takes it
     - 40.5 mW
     - 42.4 mW (+4.7%)
   * - VDD, worst drop and where
     - 0.36%, 4.33 mV at (1,607.3, 434.2) um
     - 0.79%, 9.47 mV at (1,753.9, 457.4) um
   * - VDD, average drop
     - 0.67 mV
     - 0.89 mV
   * - VSS, worst drop and where
     - 0.54%, 6.47 mV at (1,639.2, 430.9) um
     - 0.49%, 5.85 mV at (1,740.5, 461.2) um
   * - Worst rail of the level
     - VSS
     - VDD

All four worst nodes lie in pair 2's strip, between bank 1 (top edge at
y = 420.01 um) and bank 0 (bottom edge at 471.59 um) of
``g_pair[2]``. The grade's closure record places its drop in pair 1's
strip; by the SRAM instances it is pair 2's.

The grid is not the cause. The VDD and VSS special wiring of both final
databases holds the same 17,226 shapes at the same places, and both global
routes took the same 2,772 rail-stack shapes out of the pair mouths. So each
rail of a pair strip is fed only where it leaves the SRAM column: the VDD
rail at y = 457.38 um has its Via1 stacks at x = 1,372.80 and 1,445.76 um in
the logic column and at 2,321.28 um in the east strip, 875.5 um of 0.44 um
Metal1 between the two nearest feeds. This is the floorplan's choice
(floorplan document, Pair mouths), the same in both releases. No via or
strap is missing from either.

The drop follows the cells on the worst rail (``rail_drop.py``, feeds
1,445.76 and 2,321.28 um for VDD, 1,482.24 and 2,284.80 um for VSS):

.. list-table::
   :header-rows: 1

   * - Rail
     - Release 1.3
     - Release 1.4
   * - Worst VDD rail, y
     - 434.19 um
     - 457.38 um
   * - Cells and power on it
     - 423 cells, 0.199 mW
     - 556 cells, 0.246 mW
   * - Largest loads
     - ``clkbuf_leaf_5_clk_core`` (``sg13g2_buf_16``), 109.8 uW at
       x = 1,607.3 um, 161.5 um from the west feed
     - ``clkbuf_6_21_0_clk_core`` (``sg13g2_buf_16``), 60.3 uW at
       x = 1,758.0 um, and ``clkbuf_7_6__f_clk_core`` (``sg13g2_buf_8``),
       42.2 uW at x = 1,722.2 um, 276 to 312 um from the west feed
   * - Their share of the drop in the rail model
     - 3.70 of 5.38 mV
     - 4.99 of 9.75 mV
   * - Worst VSS rail and its largest load
     - y = 430.92 um; ``clkbuf_leaf_5_clk_core`` 2.82 and
       ``clkbuf_4_1__f_clk_core`` 1.33 of 6.92 mV
     - y = 461.16 um; ``clkbuf_7_6__f_clk_core`` 1.76 of 4.81 mV

The rail model sets a uniform Metal1 rail (0.135 ohm a square, the value
that the sign-off's solver is given) between ideal feeds. Its sums lie up
to 70% above the solver's drop between feed and worst node (about 25% on
the grade's VDD rail), so only its shares are used here.

In release 1.3 the worst point was the leaf buffer that fed the SRAM clock
taps of pairs 1 and 2 and the capture gates of pairs 1 to 3. In release 1.4
those taps hang one level further up, on ``clknet_3_1__f_clk_core`` and
``clknet_3_2__f_clk_core``, whose drivers stand in the strips of pairs 3
and 0. The new worst point is two upper buffers of the ``clk_core`` tree,
side by side on one VDD rail, 270 to 310 um into pair 2's strip:
``clkbuf_6_21_0_clk_core`` drives ``clkbuf_7_5__f_clk_core`` in pair 1's
strip and ``clkbuf_7_6__f_clk_core``, which drives three leaves, one of them
in pair 3's strip, so both drive nets across whole SRAM banks. Both stand
at the same places in ``6_cts.odb`` and in the final layout. A scratch run
of the clock tree stage with the derivative's tap level
(``sram_clock_tap_levels`` 0) put both at the same coordinates, so the taps
did not place them; the tree builder did, on the grade's placement. The
grade's tree has one level more than release 1.3's (17 buffers named
``clkbuf_7_*``). Over the whole strip of pair 2 the top's cells take 0.691 mW
against 0.614 mW. The strip as a whole draws 12% more; the drop doubles
because the current is now drawn on one rail far from both feeds.

The SRAM input buffers take no part: the one in pair 2's strip,
``sram_input_15483`` at (1,884.6, 427.4) um, draws 0.1 uW.

Fix in a respin: keep the clock tree's upper buffers (``sg13g2_buf_8`` and
larger) out of the pair strips, for example with a placement blockage over
the strips for the tree builder's buffers only, so that they stand in the
logic column and the east strip, where the rails have their stacks. The
other way is a stack from each strip rail to one TopMetal1 strap in the
middle of each mouth, which halves the rail length to each feed but takes
back mouth tracks (R-21). Neither was tried. 0.79% is inside the 1.5%
allowed per level.

R-21: global-route overflow
---------------------------

Global routing of both releases' ``6_cts.odb`` was run again with the
flow's own settings, and reproduced both routes: 627 and 431 tracks for the
grade, 124 and 261 for release 1.3, with congestion reports equal to the
release run's to the byte.

Per layer at the first route, from the router's final table, and per
direction after the repairs, from the congestion report (the router gives
no layer split there):

.. list-table::
   :header-rows: 1

   * - Layer or direction
     - Release 1.3, first route
     - Release 1.4, first route
     - Release 1.3, after repairs
     - Release 1.4, after repairs
   * - Metal2 (vertical)
     - 6
     - 146
     - not given
     - not given
   * - Metal4 (vertical)
     - 6
     - 175
     - not given
     - not given
   * - Metal3 (horizontal)
     - 53
     - 111
     - not given
     - not given
   * - Metal5 (horizontal)
     - 59
     - 195
     - not given
     - not given
   * - Vertical, horizontal
     - 12, 112
     - 321, 306
     - 33, 228
     - 113, 318
   * - Demand, wire length
     - 323,664 tracks, 2.567 m
     - 322,883 tracks, 2.521 m
     -
     -

By region (``congestion_regions.tcl``), horizontal / vertical tracks:

.. list-table::
   :header-rows: 1

   * - Region
     - Release 1.3, first route
     - Release 1.4, first route
     - Release 1.3, after repairs
     - Release 1.4, after repairs
   * - West ends of the mouths
     - 52 / 3
     - 149 / 7
     - 167 / 4
     - 228 / 7
   * - East ends of the mouths
     - 15 / 3
     - 91 / 9 (83 / 3 at pair 2's)
     - 5 / 4
     - 12 / 4
   * - Over the SRAM bodies
     - 41 / 3
     - 47 / 11
     - 43 / 5
     - 54 / 38
   * - Logic column
     - 4 / 0
     - 16 / 17
     - 13 / 4
     - 22 / 31
   * - East strip
     - 0 / 0
     - 0 / 243
     - 0 / 9
     - 0 / 25
   * - Elsewhere (gaps, halos, tiles)
     - 0 / 3
     - 3 / 34
     - 0 / 11
     - 2 / 8

At the first route the grade's largest new item is vertical overflow on
Metal2 and Metal4 all up the east strip (243 tracks, from y = 0 to 1,000 um),
at gcells whose nets are mostly the BIST write trunks
(``bist_trunk_out_*``), whose structure the grade did not change. The
incremental route after the repairs cleared it to 25. After the repairs the
grade keeps more at the west ends of the mouths (228 horizontal tracks
against 167; pairs 0, 1 and 2 at 68, 70 and 85 against 9, 99 and 57), and
vertical overflow over the SRAM bodies and in the logic column. Of the 431 tracks, 265 are at gcells that a
clock net crosses, against 127 of 261.

What differs is the router's course. In release 1.3 the router took the
clock tree's spacing rule (``CTS_NDR_0``) off 33 clock nets after its
own count of overflow stalled near 660 tracks, ended at 124, and took it
off two more after the repairs. In the grade it ended its rounds at 627 with every clock net
keeping the rule. Both tops carry the rule on about the same number of nets
(162 and 163), and as many clock nets with pins both in a pair strip and
outside it (58 in each, 32 and 35 of them with the rule). The scratch runs,
each a global route of the stage's database unless stated:

.. list-table::
   :header-rows: 1

   * - Case
     - First route
     - After repairs
     - Clock nets without their rule at the end
   * - Release 1.3 as released
     - 124
     - 261
     - 35
   * - Release 1.4 as released
     - 627
     - 431
     - 0
   * - Release 1.4 without the SRAM input buffers (hook left out)
     - 460
     - 323
     - 13
   * - Release 1.4 with the derivative's SRAM tap level (clock tree stage
       and global route run again)
     - 115
     - 150
     - 30
   * - Release 1.4 with no spacing rule on any net
     - 353
     - 275
     - all
   * - Release 1.3 with no spacing rule on any net
     - 586
     - not reached: the route stopped with edges over their tracks
     - all
   * - Release 1.4, Metal2 reserve 21% instead of 20%
     - 566
     - 358
     - 0
   * - Release 1.3, Metal2 reserve 21%
     - 95
     - 289
     - 39
   * - Release 1.4, the router's early end turned off
     - 627
     - 431
     - 0

The two SRAM input buffers add two short nets, yet leaving them out moved
the first route by 167 tracks. Taking every rule off lowered the grade's
overflow and raised release 1.3's until it did not route. A 1% change of the
Metal2 reserve kept each release's level. With every rule kept, the grade's
first route gave 566 to 627 tracks; where the router took the rule off 30
to 39 clock nets, the first route gave 95 to 124 (release 1.3 twice, and
the grade with the derivative's taps), and with 13 nets it gave 460. The
grade's figure therefore does not come from the wires of the SRAM input
buffers, and no one of the grade's changes holds it. The tap run is no
candidate: its repair after the tree added 258 cells and twelve SRAM input
buffers, and global route read -0.135 ns of setup. The tap level may decide
the router's course, but this one run does not show it.

The last limit repair of the routed top runs after detailed routing and
cannot enter either figure. The repairs of the global-route stage lowered
the grade's overflow (627 to 431) and raised release 1.3's (124 to 261).
Detailed routing of the grade ended with no violation, as in run
``release-1.4``.

Fix in a respin: none is needed for the route itself, since detailed
routing closes it. To bring the figure back to release 1.3's, the clock
nets in the pair mouths would route without the tree's spacing rule, as the
router chose for 35 nets in release 1.3. The floorplan document (The
16-target derivative, Clock tree) found the nets with the rule no less
coupled than those without it. With no rule on any net, the grade's route
gave 353 and 275 tracks, against 261 for release 1.3 after the repairs (a
global route only). Any such change should be judged by the route after the
repairs, by region, on more than one placement, since the first route's
total moves by hundreds of tracks on small changes. Not built.

R-22: the worst setup path into the DAC register
------------------------------------------------

From the sign-off's ``setup.rpt`` at the slow corner in the functional mode,
with the sign-off's slow-corner parasitics, and the places from the final
databases (``dac_cone.tcl``, Manhattan distances between cell centres):

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3 (period 6.667 ns)
     - Release 1.4 (period 6.06 ns)
   * - Slack
     - +0.2553 ns
     - +0.2121 ns
   * - Start, end
     - ``u_combiner.west_sum_i[6]``, ``u_combiner.dac_i[10]``
     - ``u_combiner.east_sum_i[1]``, ``u_combiner.dac_i[11]``
   * - Last cell, its load, slew at D
     - ``remap4475`` (``sg13g2_nand2_2``), 81.7 fF, 0.408 ns
     - ``remap4444`` (``sg13g2_a21o_2``), 120.3 fF, 0.336 ns
   * - Delay of that cell and wire
     - 0.400 + 0.018 ns
     - 0.459 + 0.030 ns
   * - Last cell at, DAC register at
     - (1,980.5, 463.1), (2,337.8, 576.5) um, 470.8 um apart
     - (1,862.9, 463.1), (2,337.8, 580.2) um, 592.1 um apart
   * - Library setup time at the DAC register
     - 0.457 ns
     - 0.432 ns

So the 120 fF net is the grade's. Release 1.3's worst path also ends on a
long net out of pair 2's strip, from a ``sg13g2_nand2_2``.

Where the stage stands:

.. list-table::
   :header-rows: 1

   * - Part
     - Release 1.3
     - Release 1.4
   * - West pair sum registers (52)
     - x = 31.2 to 1,657.7 um, y = 516.0 to 742.8 um
     - x = 39.1 to 1,479.1 um, y = 512.2 to 754.1 um
   * - East pair sum registers (52)
     - x = 1,374.5 to 1,910.6 um, centre (1,457.3, 680.5) um
     - x = 1,387.9 to 1,480.1 um, centre (1,424.3, 674.9) um
   * - Stage 11 cone, cells by region
     - 710: logic column 317, pair 1's strip 162, pair 2's strip 143,
       east strip 74, west of the logic column 14
     - 643: logic column 424, pair 2's strip 157, east strip 27, pair 1's
       strip 16, west of the logic column 19
   * - Centre of the cone
     - (1,711.5, 619.8) um
     - (1,522.9, 613.2) um
   * - DAC register (28 flops)
     - x = 2,337.8 um, y = 534.9 to 644.5 um
     - the same
   * - Cone centre to DAC register centre
     - 656.5 um
     - 838.4 um

Besides the sums, only ``u_combiner.fill_count[3:0]`` feeds the cone.
The DAC register stands where the flow places it, along the east strip
beside its pins (floorplan document, Columns and strips). The line from the
logic column to it at y = 535 to 645 um crosses pair 1's bank 1 and pair 2's
bank 0 and the 2.4 um gap between them, where no rows are, so the placer
puts the cone's later cells in the nearest strip. In the grade the start
register and 16 of the path's 25 cells stand in the logic column (x = 1,429 to 1,480 um), the
carry and compare logic; the path then steps 165.7 um into pair 2's strip
(``rebuffer5935``), runs along it to x = 1,663.7 um, steps 201.8 um east
to ``rebuffer4926`` and ``remap4444`` at x = 1,863 um, and the last net
runs 592 um to the register. In release 1.3 the path crosses the tile
block first (``west_sum_i[6]`` in the west strip, 1,416 um to the logic
column), visits pair 1's strip and then pair 2's, and its last cell stands
357 um west of the register.

What a respin would change: the last gate of each DAC bit, or a buffer
sized for the wire behind it, would stand in the east strip beside the
register, so that the long wire out of the strip is driven by a strong
cell. A fence of the whole saturation logic (437 cells) in the east strip
was tried in run ``geneva16-06``, and the sums then missed by 1.349 ns on
their crossing, so only the last level would move. Not tried.

The nets that carry the saturation conditions (too high and too low) of each
of the 28 DAC bits in the final netlist were not identified. Synthesis and
the repairs renamed the cone's cells (``remap*``, ``rebuffer*``, ``_NNNNN_``),
and no name marks them; a functional match of the cone's nets against the
two conditions would be needed.

Not checked
-----------

* Why the router ended its rounds in the grade without giving up any
  clock net's rule, while it did so in release 1.3, was not traced inside
  the router. The router gives no per-layer split after the repairs.
* Why the tree builder put its two upper buffers in pair 2's strip was
  not traced.
* The rail model is a one-dimensional estimate; the solver's totals are the
  figures of record.
* No respin fix above was built or signed off. The scratch layouts were not
  detail-routed or signed off.
