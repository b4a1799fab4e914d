DRC run 04: the kit's DRC deck, density and antenna decks on the 165 MHz grade
==============================================================================

The checks of run ``drc-03-kit-deck-geneva16`` were repeated by hand on the
GDS of both levels of the 165 MHz grade, as built from the adopted layouts
of run ``geneva16_165-03``, which the release run of commit ``654779f``
repeated to the byte (run ``release-1.4``): ``geneva16_165_tile.gds``
``acfa3406...`` and ``geneva16_165_top.gds`` ``171ecd30...``, whose sums
were checked before the runs. The top GDS has the four ``geneva16_165_tile``
instances and the eight SRAMs merged, under the top cell ``geneva16_top``.
None of these runs is part of ``make signoff``.

The DRC runs used the kit's own ``run_drc.py`` (KLayout 0.30.8, deep mode)
with every table, the extra (maximal) rule set and the density rules, and
gave ``--topcell``. The top was run once for density alone and once for the
rest of the deck. ``--density_thr=1`` was given to every run, so that
``--mp`` alone set the number of KLayout processes. Other jobs shared the
machine throughout, and every time includes that load.

The top of commit ``f2672e3``, before the last limit repair of the routed
top (GDS ``82a42102...``), went through the same decks first and gave the
same categories and counts at every deck. Some of those runs were stopped
part-way and run again in full; the table gives the adopted top's runs.

.. list-table::
   :header-rows: 1

   * - GDS
     - Options
     - Categories
     - Items
     - Time (drc-03)
   * - ``geneva16_165_tile.gds``
     - ``--mp=2 --density_thr=1``, the whole deck
     - 876
     - 7, all density: M1.j to M5.j, TM1.c and TM2.c, one each
     - 717 s (728 s)
   * - ``geneva16_165_top.gds``
     - ``--density_only --density_thr=1``
     - 18
     - 37: M1.j to M5.j, TM1.c and TM2.c one each, M2Fil.h 8, M3Fil.h and
       M4Fil.h 6 each, M5Fil.h 10
     - 308 s (299 s)
   * - ``geneva16_165_top.gds``
     - ``--mp=3 --density_thr=1 --no_density``
     - 862
     - 8,192, all metal1_pin_Offgrid
     - 3,359 s (2,833 s)
   * - the kit's ``RM_IHPSG13_1P_256x64_c2_bm_bist.gds`` alone
     - ``--table=offgrid --density_thr=1``
     - 193
     - 1,024, all metal1_pin_Offgrid
     - 8 s (7 s)

Every DRC run ended with exit status 1, the script's status when it finds a
violation. Each of the 37 tables, the extra rule set and the density deck
logged its completion line, and no worker raised an exception. The
summary lines, as printed::

   Violated rules are : {'M1.j', 'M2.j', 'M4.j', 'TM2.c', 'TM1.c', 'M3.j', 'M5.j'}
   Violated rules are : {'M2Fil.h', 'M5.j', 'M3Fil.h', 'M3.j', 'M4Fil.h', 'M4.j', 'M5Fil.h', 'M2.j', 'TM1.c', 'TM2.c', 'M1.j'}
   Violated rules are : {'metal1_pin_Offgrid'}

In the top's run without density the extra rule set, on one process, set
the run's time, as in run ``drc-03``. On the tile it took 646 s. The top's
longer run is put down to the load of the machine; it was not traced
further.

Results
-------

.. list-table::
   :header-rows: 1

   * - Rule
     - Tile
     - Top
     - Cause
     - Belongs to
   * - metal1_pin_Offgrid
     - 0
     - 8,192
     - Metal1 pin shapes of the SRAM cell off the 5 nm grid, 1,024 in each
       of the eight instances
     - the kit's SRAM
   * - M1.j to M5.j, TM1.c, TM2.c
     - 1 each
     - 1 each
     - global density of Metal1 to TopMetal2 under its minimum
     - density
   * - M2Fil.h
     - 0
     - 8
     - 800 x 800 um windows under 25%, all but the two whose west edge lies
       at x = 1565.92 um
     - density
   * - M3Fil.h, M4Fil.h
     - 0
     - 6 each
     - 800 x 800 um windows under 25%, the six whose west edge lies west of
       x = 1200 um
     - density
   * - M5Fil.h
     - 0
     - 10
     - every 800 x 800 um window under 25%
     - density

The classes and counts equal those of run ``drc-03`` at both levels. No
rule is broken by the block's own layout at either level, the extra rules
included. Every off-grid item lies inside an SRAM outline, 1,024 in each at
two heights (33.83 and 34.43 um above the outline's lower edge, or 84.58 and
85.18 um in the mirrored instances), for example::

   edge-pair: (2231.809,1088.87;2231.809,1088.87)/(2231.809,1088.87;2231.809,1088.87)

The kit's SRAM GDS alone gives the same 1,024 items, at 33.6 and 34.2 um in
its own frame. KLayout's layout comparison found the tile cell inside the
top GDS equal to the tile GDS, apart from nine layers that only the top uses
and on which the tile cell holds no shape.

The die of 2,365.92 x 1,183.14 um and its floorplan are those of run
``drc-03``, with the same ten windows of the fill check. The failing windows
give 9.9 to 24.1% on Metal2, 12.8 to 17.7% on Metal3, 7.2 to 15.6% on Metal4
and 10.8 to 22.1% on Metal5, the lowest over the tiles, against 10.4 to
24.5%, 13.4 to 18.4%, 7.3 to 15.7% and 10.9 to 21.7% in run ``drc-03``.

Density
-------

The densities as the deck reports them, with those of the derivative from
run ``drc-03``:

.. list-table::
   :header-rows: 1

   * - Layer
     - Tile, 16 targets
     - Tile, 165 MHz
     - Top, 16 targets
     - Top, 165 MHz
     - Rule
   * - Activ
     - 38.11%
     - 38.20%
     - 35.28%
     - 35.31%
     - 35 to 55%
   * - GatPoly
     - 18.79%
     - 18.47%
     - 19.47%
     - 19.32%
     - at least 15%
   * - Metal1
     - 32.88%
     - 33.10%
     - 31.49%
     - 31.58%
     - 35 to 60%
   * - Metal2
     - 11.10%
     - 10.65%
     - 17.64%
     - 17.39%
     - 35 to 60%
   * - Metal3
     - 15.37%
     - 14.38%
     - 21.80%
     - 20.99%
     - 35 to 60%
   * - Metal4
     - 7.83%
     - 7.86%
     - 19.90%
     - 19.88%
     - 35 to 60%
   * - Metal5
     - 2.62%
     - 2.62%
     - 15.44%
     - 15.45%
     - 35 to 60%
   * - TopMetal1
     - 5.93%
     - 5.93%
     - 6.00%
     - 6.00%
     - 25 to 70%
   * - TopMetal2
     - 0.00%
     - 0.00%
     - 0.00%
     - 0.00%
     - 25 to 70%

The areas are those of the layout's extent, since neither GDS has a
prBoundary shape (631.20 x 570.78 um for the tile, 2,365.92 x 1,183.14 um
for the top). The top's Activ meets its minimum by 0.31 points, or
8,790 um2. To reach the global minimum the top lacks 95,739 um2 of Metal1,
492,989 um2 of Metal2, 392,214 um2 of Metal3, 423,150 um2 of Metal4,
547,180 um2 of Metal5, 531,832 um2 of TopMetal1 and 699,804 um2 of
TopMetal2, as the deck's items give.

As before, the fill that the rules ask for lies over the tiles and the logic
on Metal1 to Metal4, and everywhere on Metal5 and above. The density deck found no fill or slit shape in either GDS.

Antenna
-------

The kit's own antenna deck was run through ``run_drc.py --antenna_only``.
The stricter copy was made at run time by the same three ``sed``
substitutions in the kit's ``antenna.drc``, with its script folder set to
the kit's. It equals byte for byte the copy left from run
``drc-02-kit-deck-1.2``, and is not kept in the repository. As the design
review found (R-12), the copy counts a net's metal only while the net has
not yet reached a diffusion, and it drops the protected limits (Ant.e,
Ant.f), so its results are an extra beside the kit's deck.

A five-gate layout, each gate 0.13 x 0.5 um, was drawn and run through both
decks first. The kit's deck gave 26 items and the copy 20.

.. list-table::
   :header-rows: 1

   * - Gate
     - Kit's deck
     - Stricter copy
   * - 50 um2 of Metal1, no diffusion
     - Ant.b, ratio 769
     - Ant.b, ratio 769
   * - the same, joined to a diffusion only through Metal3
     - clean
     - Ant.b, 769 on Metal1, 868 from Metal2 up
   * - 1,500 um2 of Metal1, joined to a diffusion on Metal1
     - Ant.e, ratio 23,190
     - clean
   * - 4 um2 of Via1, no diffusion
     - Ant.d, ratio 61.5
     - Ant.d, ratio 61.5
   * - 36 um2 of Via1, joined to a diffusion on Metal1
     - Ant.f, ratio 554
     - clean

.. list-table::
   :header-rows: 1

   * - Deck
     - GDS
     - Options
     - Categories
     - Violations
     - Time (drc-03)
   * - the kit's deck
     - ``geneva16_165_tile.gds``
     - ``--antenna_only --density_thr=1``
     - 31
     - 0
     - 185 s (186 s)
   * - the kit's deck
     - ``geneva16_165_top.gds``
     - ``--antenna_only --density_thr=1``
     - 31
     - 0
     - 451 s (392 s)
   * - stricter copy
     - ``geneva16_165_tile.gds``
     - ``klayout -b``, ``-rd threads=1``
     - 31
     - 0
     - 149 s (153 s)
   * - stricter copy
     - ``geneva16_165_top.gds``
     - ``klayout -b``, ``-rd threads=1``
     - 31
     - 0
     - 432 s (385 s)

All four runs ended with exit status 0. The kit's runs printed ``No DRC
violations detected in the layout``. Both decks logged only the kit's note
that five rule values outside the antenna rules were taken from its default
table, and no error. The reports were counted by a short script that reads
each report's categories and items. The tile GDS holds 104 antenna diode
cells (``sg13g2_antennanp``), among them those that commit ``f2672e3`` put
at its signal inputs, and the copy finds no net over its limit at either
level.

Not checked
-----------

* The off-grid pin shapes of the kit's SRAM still have no waiver and are
  not reported upstream.
* The density rules fail at both levels, since the block holds no fill. No
  fill was made or tried, and its effect on timing was not estimated. The
  top's Activ passes with 0.31 points to spare.
* The DRC runs were not seen to fail on a layout with a known violation,
  other than through the density and off-grid items that they report.
* The test layout of the antenna decks covers Ant.b, Ant.d, Ant.e and
  Ant.f. Ant.a, Ant.c and the diode rules (Ant.g to Ant.i) were not tried
  on it.
