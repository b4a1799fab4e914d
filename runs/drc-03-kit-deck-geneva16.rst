DRC run 03: the kit's DRC deck, density and antenna decks on the 16-target derivative
=====================================================================================

The checks of run ``drc-02-kit-deck-1.2`` were repeated by hand on the GDS
of both derivative levels, as built from the layouts of commit ``58fba64``
(the derivative's outline release candidate), which the release run of commit ``00621a1`` repeated to the byte (run ``release-1.3``). ``sha256sum`` gave the
expected sums on both files before the runs (``geneva16_tile.gds``
7642e314..., ``geneva16_top.gds`` 7a52d8fe...). The top GDS has the four
tiles and the eight SRAMs merged. None of these runs is part of
``make signoff``.

The DRC runs used the kit's own ``run_drc.py`` (KLayout 0.30.8, deep mode)
with every table, the extra (maximal) rule set and the density rules, and
gave ``--topcell``. The top was run once for density alone and once for the
rest of the deck. ``--density_thr=1`` was given to every run, so that
``--mp`` alone set the number of KLayout processes, and the runs were held
to five cores of the machine. The other runs ran beside the top's run
without density, so their times include that load.

.. list-table::
   :header-rows: 1

   * - GDS
     - Options
     - Categories
     - Items
     - Time (1.2)
   * - ``geneva16_tile.gds``
     - ``--mp=2 --density_thr=1``, the whole deck
     - 876
     - 7, all density: M1.j to M5.j, TM1.c and TM2.c, one each
     - 728 s (817 s)
   * - ``geneva16_top.gds``
     - ``--density_only --density_thr=1``
     - 18
     - 37: M1.j to M5.j, TM1.c and TM2.c one each, M2Fil.h 8, M3Fil.h and
       M4Fil.h 6 each, M5Fil.h 10
     - 299 s (424 s)
   * - ``geneva16_top.gds``
     - ``--mp=4 --density_thr=1 --no_density``
     - 862
     - 8,192, all metal1_pin_Offgrid
     - 2,833 s (3,193 s)
   * - the kit's ``RM_IHPSG13_1P_256x64_c2_bm_bist.gds`` alone
     - ``--table=offgrid --density_thr=1``
     - 193
     - 1,024, all metal1_pin_Offgrid
     - 7 s (8 s)

Every DRC run ended with exit status 1, the script's status when it finds a
violation. Every table's log ends with its completion line, the extra rule
set's and the density deck's included, and no worker raised an exception.
The summary lines, as printed::

   Violated rules are : {'M3.j', 'M2.j', 'TM1.c', 'M4.j', 'M5.j', 'TM2.c', 'M1.j'}
   Violated rules are : {'M5Fil.h', 'M1.j', 'M5.j', 'TM1.c', 'M4.j', 'M4Fil.h', 'M3Fil.h', 'TM2.c', 'M2.j', 'M3.j', 'M2Fil.h'}
   Violated rules are : {'metal1_pin_Offgrid'}

In the top's run without density the 37 tables were done after about 14
minutes, and the extra rule set alone, on one process, set the run's time
(2,830 s). On the tile it took 660 s.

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

No rule is broken by the block's own layout at either level, the extra
rules included. Every off-grid item lies inside an SRAM outline, 1,024 in
each at two heights (33.83 and 34.43 um above the outline's lower edge, or
84.58 and 85.18 um in the mirrored instances), and the kit's SRAM GDS alone
gives the same 1,024 items. KLayout's layout comparison found the tile
cell inside the top GDS equal to the tile GDS, apart from 11 layers that
only the top uses. The classes are those of release 1.2, except that the
top's Activ now meets AFil.g and the smaller die has fewer windows.

The die of 2,365.92 x 1,183.14 um holds ten windows of the fill check, at a
400 um step from x = 0, 400, 800, 1200 and 1565.92 um and y = 0 and
383.14 um. The tiles lie west of x = 1362.24 um and the SRAM column between
x = 1493.76 and 2278.24 um. The windows that pass lie mostly over the
SRAMs (Metal2 at x = 1565.92 um, Metal3 and Metal4 from x = 1200 um). The
failing windows give 10.4 to 24.5% on Metal2, 13.4 to 18.4% on Metal3, 7.3
to 15.7% on Metal4 and 10.9 to 21.7% on Metal5, the lowest over the tiles.

Density
-------

The densities as the deck reports them, with those of release 1.2 from run
``drc-02-kit-deck-1.2``:

.. list-table::
   :header-rows: 1

   * - Layer
     - Tile, 1.2
     - Tile, 16 targets
     - Top, 1.2
     - Top, 16 targets
     - Rule
   * - Activ
     - 38.11%
     - 38.11%
     - 34.95%
     - 35.28%
     - 35 to 55%
   * - GatPoly
     - 18.88%
     - 18.79%
     - 19.43%
     - 19.47%
     - at least 15%
   * - Metal1
     - 32.82%
     - 32.88%
     - 30.88%
     - 31.49%
     - 35 to 60%
   * - Metal2
     - 10.54%
     - 11.10%
     - 16.42%
     - 17.64%
     - 35 to 60%
   * - Metal3
     - 14.23%
     - 15.37%
     - 20.11%
     - 21.80%
     - 35 to 60%
   * - Metal4
     - 6.89%
     - 7.83%
     - 17.92%
     - 19.90%
     - 35 to 60%
   * - Metal5
     - 2.67%
     - 2.62%
     - 14.48%
     - 15.44%
     - 35 to 60%
   * - TopMetal1
     - 5.92%
     - 5.93%
     - 6.08%
     - 6.00%
     - 25 to 70%
   * - TopMetal2
     - 0.00%
     - 0.00%
     - 0.00%
     - 0.00%
     - 25 to 70%

The areas are those of the layout's extent, since neither GDS has a
prBoundary shape. Here the extent equals the outline, 631.20 x 570.78 um for
the tile and 2,365.92 x 1,183.14 um for the top. To reach the global
minimum the top lacks 98,308 um2 of Metal1, 485,898 um2 of Metal2,
369,402 um2 of Metal3, 422,770 um2 of Metal4, 547,458 um2 of Metal5,
531,832 um2 of TopMetal1 and 699,804 um2 of TopMetal2, as the deck's items
give.

The top was split as in run ``drc-02-kit-deck-1.2`` into the tile outlines,
the SRAM outlines and the rest of the die, and each layer's merged area
measured in each part. Its whole-die figures equal the deck's.

.. list-table::
   :header-rows: 1

   * - Layer
     - Over the tiles
     - Over the SRAMs
     - Rest of the die
   * - Activ
     - 38.11%
     - 36.87%
     - 26.64%
   * - GatPoly
     - 18.79%
     - 19.83%
     - 20.66%
   * - Metal1
     - 32.88%
     - 39.05%
     - 18.97%
   * - Metal2
     - 11.23%
     - 37.14%
     - 8.95%
   * - Metal3
     - 15.59%
     - 40.47%
     - 13.66%
   * - Metal4
     - 8.08%
     - 47.34%
     - 14.22%
   * - Metal5
     - 12.69%
     - 21.02%
     - 15.10%
   * - TopMetal1
     - 5.93%
     - 5.89%
     - 6.31%

The parts cover 1,441,105, 746,856 and 611,253 um2. The SRAMs take 27% of
the die against 24% in release 1.2, which accounts for about half of the
top's rise on Metal2 to Metal4, and the tiles' own layers moved by less
than 1.2 points. The rest of the die shrank from 703,887 to 611,253 um2 and
its Activ rose from 25.22 to 26.64%, which brings the top's Activ to
35.28%. As in release 1.2, the fill that the rules ask for lies over the
tiles and the logic on Metal1 to Metal4, and everywhere on Metal5 and
above. The density deck found no fill or slit shape in either GDS.

Antenna
-------

The kit's own antenna deck was run through ``run_drc.py --antenna_only``.
The stricter copy was made at run time as in run ``drc-02-kit-deck-1.2``,
by three ``sed`` substitutions in the kit's ``antenna.drc`` with its script
folder set to the kit's, and is not kept in the repository. As the design
review found (R-12), the copy counts a net's metal only while the net has
not yet reached a diffusion, and it drops the protected limits (Ant.e,
Ant.f). Its results are therefore an extra beside the kit's deck.

A three-gate layout like that of run ``drc-02-kit-deck-1.2`` was drawn
and run through both decks first. A gate with 50 um2 of Metal1 and no
diffusion was found by both (Ant.b, ratio 769). The same gate joined to a
diffusion only through Metal3 was found by the copy alone (769 on Metal1,
772 from Metal2 up). A gate with 1,500 um2 of Metal1 joined to a diffusion
on Metal1 was found by the kit's deck alone (Ant.e, ratio 23,094).

.. list-table::
   :header-rows: 1

   * - Deck
     - GDS
     - Options
     - Categories
     - Violations
     - Time (1.2)
   * - the kit's deck
     - ``geneva16_tile.gds``
     - ``--antenna_only --density_thr=1``
     - 31
     - 0
     - 186 s (205 s)
   * - the kit's deck
     - ``geneva16_top.gds``
     - ``--antenna_only --density_thr=1``
     - 31
     - 0
     - 392 s (474 s)
   * - stricter copy
     - ``geneva16_tile.gds``
     - ``klayout -b``, ``-rd threads=1``
     - 31
     - 0
     - 153 s (180 s)
   * - stricter copy
     - ``geneva16_top.gds``
     - ``klayout -b``, ``-rd threads=1``
     - 31
     - 0
     - 385 s (393 s)

All four runs ended with exit status 0. The kit's runs printed ``No DRC
violations detected in the layout``, and the copy's runs logged no warning
or error. The reports were counted by a short script that reads each
report's categories and items.

Not checked
-----------

* The off-grid pin shapes of the kit's SRAM still have no waiver and are
  not reported upstream.
* The density rules fail at both levels, since the block holds no fill. No
  fill was made or tried, and its effect on timing was not estimated.
* The DRC runs were not seen to fail on a layout with a known violation,
  other than through the density and off-grid items that they report.
* The test layout of the antenna decks covers Ant.b and Ant.e. The via
  ratios (Ant.d, Ant.f) were not tried on it.
