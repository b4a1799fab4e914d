DRC run 01: the kit's whole deck and its density rules on the release 1.1 GDS
=============================================================================

The sign-off's DRC of release 1.1 left out the density rules at both
levels and, since the release holds over 10,000 cells, the kit's extra
rules in the tile's release run (run ``release-1.1``: "note: density was not
checked", "note: the kit's extra rules were not run"). The kit's own DRC
script (``run_drc.py`` of the installed IHP SG13G2 kit, KLayout, deep mode)
was therefore run by hand over the released GDS files, those of the build
folder of run ``release-1.1``, whose SHA-256 sums equal the hand-off
``MANIFEST`` of commit ``8092b63``. It is not part of ``make signoff``.

.. list-table::
   :header-rows: 1

   * - GDS
     - Rules run
     - Categories
     - Items
     - Time
   * - ``geneva_tile.gds``
     - the whole deck: every table, the extra (maximal) rule set and the
       density rules (``--mp=6``)
     - 876
     - 7, all density: M1.j, M2.j, M3.j, M4.j, M5.j, TM1.c and TM2.c, one
       each
     - 698 s
   * - ``geneva_top.gds``, tiles and SRAMs merged
     - the density rules only (``--density_only``)
     - 19
     - 62: AFil.g, M1.j to M5.j, TM1.c and TM2.c one each; M2Fil.h,
       M3Fil.h and M4Fil.h 12 each, M5Fil.h 18
     - 279 s
   * - ``geneva_top.gds``, tiles and SRAMs merged
     - the whole deck but density: every table and the extra rule set
       (``--mp=6 --no_density``)
     - 862
     - 8,192, all metal1_pin_Offgrid, inside the eight SRAMs
     - 2,558 s
   * - the kit's ``RM_IHPSG13_1P_256x64_c2_bm_bist.gds`` alone
     - the off-grid table (``--table=offgrid``)
     - as run
     - 1,024, all metal1_pin_Offgrid
     - 7 s

Outside the density rules the tile has no violation of any rule of the
kit's deck, the extra rules included. The top has one rule violated outside
density, metal1_pin_Offgrid (shapes of the Metal1 pin layer off the 5 nm
drawing grid), with 8,192 items. All of them lie within the outlines of
the eight SRAM instances (784.48 by 118.78 um each), at two heights in each, and the kit's SRAM GDS alone gives
1,024 of the same items, so each instance carries the items of the kit's
own cell (8 x 1,024). The SRAMs are placed at origins on the 5 nm grid
(for example 1645.440, 1127.590 um in the top's DEF). These are the kit's
shapes, which the project does not draw or change; the sign-off's own DRC
of the top passed. Neither level meets the density
rules, since the block holds no fill (its layouts were built without fill,
as the README's open items say). The densities as the deck reports them:

.. list-table::
   :header-rows: 1

   * - Layer
     - Tile
     - Top, whole die
     - Rule
   * - Activ
     - 37.58%
     - 34.54%
     - 35 to 55%
   * - GatPoly
     - 19.54%
     - 19.95%
     - at least 15%
   * - Metal1
     - 31.89%
     - 30.16%
     - 35 to 60%
   * - Metal2
     - 10.94%
     - 16.69%
     - 35 to 60%
   * - Metal3
     - 15.06%
     - 20.18%
     - 35 to 60%
   * - Metal4
     - 7.81%
     - 18.17%
     - 35 to 60%
   * - Metal5
     - 2.67%
     - 14.58%
     - 35 to 60%
   * - TopMetal1
     - 5.92%
     - 6.08%
     - 25 to 70%
   * - TopMetal2
     - 0.00%
     - 0.00%
     - 25 to 70%

The M*Fil.h items of the top are windows of the deck's fill check, which
ask for more metal in a window than the layout has there. The block needs
metal fill on Metal1 to TopMetal2 and some Activ fill at the top before it
can meet the kit's density rules, either in the block or by the integrator
at chip level. That fill was not made or tried, and its effect on timing
(fill capacitance) was not estimated.

Not checked
-----------

* The SRAM's off-grid pin shapes were not reported upstream, and no waiver
  exists for them; they stand as a finding of this run.
* Nothing here was seen to fail on a layout with a known violation; the
  density items show that the runs report what they find.
