DRC run 02: the kit's DRC deck, density and antenna decks on the release 1.2 GDS
================================================================================

The checks of runs ``drc-01-kit-deck-1.1`` and ``antenna-02-strict-1.1``
were repeated by hand on the two GDS files of the release 1.2 hand-off. Its
``MANIFEST`` names commit ``216f68d``, and ``sha256sum -c`` passed on both
files (``geneva_tile.gds`` 282bae1c..., ``geneva_top.gds`` a66aad01...). The
top GDS is the metal-only ECO top with the tiles and SRAMs merged. None of
these runs is part of ``make signoff``, whose DRC in run ``release-1.2`` left
out density and the kit's extra rules.

The DRC runs used the kit's own ``run_drc.py`` (KLayout 0.30.8, deep mode)
with every table, the extra (maximal) rule set and the density rules. The
top was run as in release 1.1, once for density alone and once for the rest
of the deck. ``--density_thr`` sets the thread count of every KLayout
process that the script starts, not only that of the density deck, and it
defaults to the machine's core count. It was set to 1, so that ``--mp`` alone
sets the number of cores, and the runs were held to six cores of the
machine. The release 1.1 logs show 15 threads in each process, so the times
of the two releases differ also for that reason.

.. list-table::
   :header-rows: 1

   * - GDS
     - Options
     - Categories
     - Items
     - Time (1.1)
   * - ``geneva_tile.gds``
     - ``--mp=2 --density_thr=1``, the whole deck
     - 876
     - 7, all density: M1.j to M5.j, TM1.c and TM2.c, one each
     - 817 s (698 s)
   * - ``geneva_top.gds``
     - ``--density_only --density_thr=1``
     - 19
     - 62: AFil.g, M1.j to M5.j, TM1.c and TM2.c one each, M2Fil.h,
       M3Fil.h and M4Fil.h 12 each, M5Fil.h 18
     - 424 s (279 s)
   * - ``geneva_top.gds``
     - ``--mp=4 --density_thr=1 --no_density``
     - 862
     - 8,192, all metal1_pin_Offgrid
     - 3,193 s (2,558 s)
   * - the kit's ``RM_IHPSG13_1P_256x64_c2_bm_bist.gds`` alone
     - ``--table=offgrid --density_thr=1``
     - 193
     - 1,024, all metal1_pin_Offgrid
     - 8 s (7 s)

The runs on the block gave ``--topcell``. Every run ended with exit status
1, the script's status when it finds a violation. Every table's log ends
with its completion line, and no worker raised an exception. The summary lines, as printed::

   Violated rules are : {'M2.j', 'TM2.c', 'M5.j', 'TM1.c', 'M3.j', 'M4.j', 'M1.j'}
   Violated rules are : {'M5.j', 'M4Fil.h', 'M1.j', 'TM1.c', 'M3Fil.h', 'M2Fil.h', 'TM2.c', 'M2.j', 'M5Fil.h', 'AFil.g', 'M4.j', 'M3.j'}
   Violated rules are : {'metal1_pin_Offgrid'}

In the top's run without density, the tables were done after about 20
minutes, and the extra rule set alone, on one thread, took 3,189 s and set
the run's time. In release 1.1 it took 2,553 s with 15 threads.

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
   * - AFil.g
     - 0
     - 1
     - global Activ density of 34.95% against 35%
     - density
   * - M2Fil.h, M3Fil.h, M4Fil.h
     - 0
     - 12 each
     - 800 x 800 um windows under 25%, the 12 whose west edge lies west of
       x = 1600 um
     - density
   * - M5Fil.h
     - 0
     - 18
     - every 800 x 800 um window under 25%
     - density

The classes and counts equal those of release 1.1 at both levels. No rule
is broken by the block's own layout at either level, the extra rules
included. Every off-grid item lies inside an SRAM outline, 1,024 in each
at two heights, and the kit's SRAM GDS alone gives the same 1,024 items.
The spare cells of both levels and the ECO's new wires on Metal2 to Metal4
brought no item.

The window items are those of a die with no fill. The windows over the SRAM
column reach 25% on Metal2 to Metal4, since the SRAMs' own layout is dense
there. The other windows give 9.8 to 19.1% on Metal2, 12.9 to 23.7% on
Metal3 and 6.1 to 23.6% on Metal4, the lowest over the tiles. On Metal5 the
windows give 10.7 to 21.4%.

Density
-------

The densities as the deck reports them, with those of run
``drc-01-kit-deck-1.1``:

.. list-table::
   :header-rows: 1

   * - Layer
     - Tile, 1.1
     - Tile, 1.2
     - Top, 1.1
     - Top, 1.2
     - Rule
   * - Activ
     - 37.58%
     - 38.11%
     - 34.54%
     - 34.95%
     - 35 to 55%
   * - GatPoly
     - 19.54%
     - 18.88%
     - 19.95%
     - 19.43%
     - at least 15%
   * - Metal1
     - 31.89%
     - 32.82%
     - 30.16%
     - 30.88%
     - 35 to 60%
   * - Metal2
     - 10.94%
     - 10.54%
     - 16.69%
     - 16.42%
     - 35 to 60%
   * - Metal3
     - 15.06%
     - 14.23%
     - 20.18%
     - 20.11%
     - 35 to 60%
   * - Metal4
     - 7.81%
     - 6.89%
     - 18.17%
     - 17.92%
     - 35 to 60%
   * - Metal5
     - 2.67%
     - 2.67%
     - 14.58%
     - 14.48%
     - 35 to 60%
   * - TopMetal1
     - 5.92%
     - 5.92%
     - 6.08%
     - 6.08%
     - 25 to 70%
   * - TopMetal2
     - 0.00%
     - 0.00%
     - 0.00%
     - 0.00%
     - 25 to 70%

The areas are those of the layout's extent, 705.60 x 608.58 um for the tile
and 2517.12 x 1258.74 um for the top, since neither GDS has a prBoundary
shape. To reach the global minimum the top lacks 1,443 um2 of Activ,
130,549 um2 of Metal1, 588,773 um2 of Metal2, 471,649 um2 of Metal3,
541,226 um2 of Metal4, 650,050 um2 of Metal5, 599,580 um2 of TopMetal1 and
792,100 um2 of TopMetal2, as the deck's items give.

The top was also split into the tile outlines, the SRAM outlines and the
rest of the die, and each layer's merged area measured in each part with a
short script on KLayout's Python module. Its whole-die figures equal the
deck's.

.. list-table::
   :header-rows: 1

   * - Layer
     - Over the tiles
     - Over the SRAMs
     - Rest of the die
   * - Activ
     - 38.11%
     - 36.87%
     - 25.22%
   * - GatPoly
     - 18.88%
     - 19.83%
     - 20.37%
   * - Metal1
     - 32.82%
     - 39.05%
     - 17.47%
   * - Metal2
     - 10.60%
     - 37.13%
     - 8.63%
   * - Metal3
     - 14.46%
     - 40.47%
     - 12.32%
   * - Metal4
     - 7.06%
     - 47.34%
     - 13.20%
   * - Metal5
     - 12.34%
     - 19.18%
     - 14.74%
   * - TopMetal1
     - 5.92%
     - 5.89%
     - 6.65%

The parts cover 1,717,656, 746,856 and 703,887 um2. Over the SRAMs Metal1 to
Metal4 already meet the 35% minimum, and the fill that the rules ask for
lies over the tiles and the logic, and on Metal5 and above everywhere.
Neither GDS holds a fill, nofill, TRANS or NoMetFiller shape, the kit's SRAM
included, and every pin shape of the top also lies on its drawing layer. The
71 TopMetal1 shapes of the top are the supply straps, each 2.2 um wide.

Every layer moved by less than one point from release 1.1. Release 1.2
rebuilt both levels with spare cells (run ``eco-01-base``), so both were
placed and routed anew, and the ECO changed only Metal1 to Metal4 on 64
nets. The cause of each layer's shift was not traced.

Antenna
-------

The stricter copy of the kit's antenna deck was made at run time by three
``sed`` substitutions in the kit's ``antenna.drc``, with its script folder
set to the kit's, and is not kept in the repository. The copy of run
``antenna-02-strict-1.1`` was not kept either, so whether the two are equal
was not checked. The copy sets the diode flag of every gate to zero, and in
each layer's step of the cumulative ratios it counts a net's area only while
the net has not yet reached a diffusion of more than 0.16 um2 through the
layers up to that step. The deck takes every source or drain diffusion as a
diode. For a gate whose driver is joined only by a higher metal, the metal
and vias below that layer therefore count against the unprotected ratios
(Ant.b, Ant.d). A net that is already joined gets a ratio of zero, so the
copy drops the protected limits (Ant.e, Ant.f), and it does not hold every
gate to the unprotected ratio, as run ``antenna-02-strict-1.1`` describes
its copy. The kit's own antenna deck, which checks the protected limits, was
therefore run as well (``run_drc.py --antenna_only``).

A three-gate layout drawn for this run showed both properties. A gate with
50 um2 of Metal1 and no diffusion on its net was found by both decks (Ant.b,
ratio 769). The same gate joined to a diffusion only through Metal3 was
found by the copy alone (ratio 769 on Metal1, 868 from Metal2 up). A gate
with 1,500 um2 of Metal1 joined to a diffusion on Metal1 was found by the
kit's deck alone (Ant.e, ratio 23,190).

.. list-table::
   :header-rows: 1

   * - Deck
     - GDS
     - Options
     - Categories
     - Violations
     - Time
   * - stricter copy
     - ``geneva_top.gds``
     - ``klayout -b``, ``-rd threads=1``
     - 31
     - 0
     - 393 s
   * - stricter copy
     - ``geneva_tile.gds``
     - ``klayout -b``, ``-rd threads=1``
     - 31
     - 0
     - 180 s
   * - the kit's deck
     - ``geneva_top.gds``
     - ``--antenna_only --density_thr=1``
     - 31
     - 0
     - 474 s
   * - the kit's deck
     - ``geneva_tile.gds``
     - ``--antenna_only --density_thr=1``
     - 31
     - 0
     - 205 s

All four runs ended with exit status 0. The copy's runs logged no warning
or error, and the kit's runs printed ``No DRC violations detected in the
layout``. The reports were counted by a short script that reads each
report's categories and items. The 64 nets that the ECO rerouted on Metal2
to Metal4 are among the nets checked.

Not checked
-----------

* The off-grid pin shapes of the kit's SRAM are still not reported upstream
  and have no waiver. They stand as a finding, as in release 1.1.
* The density rules fail at both levels, since the block holds no fill. No
  fill was made or tried, and its effect on timing was not estimated.
* The DRC runs were not seen to fail on a layout with a known violation,
  other than through the density and off-grid items that they report.
* The test layout of the antenna decks covers Ant.b and Ant.e on Metal1 to
  TopMetal2. The via ratios (Ant.d, Ant.f) were not tried on it.
