DRC run 05: the kit's DRC deck, density and antenna decks on the two clip-flag tops
===================================================================================

The checks of runs ``drc-03-kit-deck-geneva16`` and
``drc-04-kit-deck-geneva16_165`` were repeated by hand on the GDS of both
tops of the DAC clip flag, as the ECO stage of commit ``ebe247b`` built them
on their released bases. ``sha256sum`` gave the expected sums on both files
before the runs:

.. list-table::
   :header-rows: 1

   * - GDS
     - SHA-256
     - Base, as checked in
   * - ``geneva16_top_eco.gds``
     - ``4106ccde...``
     - release 1.3's ``geneva16_top.gds`` ``7a52d8fe...``, run ``drc-03``
   * - ``geneva16_165_top_eco.gds``
     - ``91387ba2...``
     - release 1.4's ``geneva16_165_top.gds`` ``171ecd30...``, run ``drc-04``

Both have the four tiles of their release and the eight SRAMs merged, under
the top cell ``geneva16_top``. The tiles are not part of the ECO and were not
run again. None of these runs is part of ``make signoff``.

The DRC runs used the kit's own ``run_drc.py`` (KLayout 0.30.8, deep mode)
with every table, the extra (maximal) rule set and the density rules, and
gave ``--topcell``. Each top was run once for density alone and once for the
rest of the deck, with ``--density_thr=1`` on every run. The runs were held
to four KLayout processes in all, so each top's run without density had
``--mp=2``, one process for the extra rule set and one for the 37 tables.
The density and antenna runs went first, beside the first top's run without
density, and the second top's run followed. Other jobs shared the machine
throughout, and every time includes that load.

.. list-table::
   :header-rows: 1

   * - GDS
     - Options
     - Categories
     - Items
     - Time (base)
   * - ``geneva16_top_eco.gds``
     - ``--density_only --density_thr=1``
     - 18
     - 37: M1.j to M5.j, TM1.c and TM2.c one each, M2Fil.h 8, M3Fil.h and
       M4Fil.h 6 each, M5Fil.h 10
     - 309 s (299 s)
   * - ``geneva16_165_top_eco.gds``
     - ``--density_only --density_thr=1``
     - 18
     - 37, as above
     - 302 s (308 s)
   * - ``geneva16_top_eco.gds``
     - ``--mp=2 --density_thr=1 --no_density``
     - 862
     - 8,192, all metal1_pin_Offgrid
     - 2,663 s (2,833 s at ``--mp=4``)
   * - ``geneva16_165_top_eco.gds``
     - ``--mp=2 --density_thr=1 --no_density``
     - 862
     - 8,192, all metal1_pin_Offgrid
     - 2,815 s (3,359 s at ``--mp=3``)
   * - the kit's ``RM_IHPSG13_1P_256x64_c2_bm_bist.gds`` alone
     - ``--table=offgrid --density_thr=1``
     - 193
     - 1,024, all metal1_pin_Offgrid
     - 7 s (8 s)

Every DRC run ended with exit status 1, the script's status when it finds a
violation. Each of the 37 tables, the extra rule set and the density deck
logged its completion line, and no worker raised an exception. The summary
lines, as printed for ``geneva16_top_eco`` (the second top's lines name the
same rules)::

   Violated rules are : {'M1.j', 'M3.j', 'TM2.c', 'M2Fil.h', 'M4Fil.h', 'M2.j', 'M5.j', 'M4.j', 'TM1.c', 'M5Fil.h', 'M3Fil.h'}
   Violated rules are : {'metal1_pin_Offgrid'}

In each top's run without density the 37 tables were done on their one
process after about 32 minutes, and the extra rule set on the other process
set the run's time (2,660 s and 2,811 s).

Results
-------

The items per rule, with those of the bases:

.. list-table::
   :header-rows: 1

   * - Rule
     - ``geneva16_top`` (``drc-03``)
     - ``geneva16_top_eco``
     - ``geneva16_165_top`` (``drc-04``)
     - ``geneva16_165_top_eco``
     - Belongs to
   * - metal1_pin_Offgrid
     - 8,192
     - 8,192
     - 8,192
     - 8,192
     - the kit's SRAM
   * - M1.j to M5.j, TM1.c, TM2.c
     - 1 each
     - 1 each
     - 1 each
     - 1 each
     - density
   * - M2Fil.h
     - 8
     - 8
     - 8
     - 8
     - density
   * - M3Fil.h, M4Fil.h
     - 6 each
     - 6 each
     - 6 each
     - 6 each
     - density
   * - M5Fil.h
     - 10
     - 10
     - 10
     - 10
     - density
   * - any antenna rule, either deck
     - 0
     - 0
     - 0
     - 0
     - antenna

The categories and counts of every deck equal those of the bases at both
levels. No rule is broken by the block's own layout at either level, the
extra rules included, so no item comes from the ECO's wiring. Every off-grid
item lies inside an SRAM outline, 1,024 in each, at the heights of the
bases' items (33.83 and 34.43 um above the outline's lower edge, or 84.58
and 85.18 um in the mirrored instances). The SRAM instances are those of
the bases, and their Metal1 is not touched by the ECO.

Each ECO GDS was compared with its base, layer by layer, with KLayout's
Python module. The changes are the top cell's own Metal2 to Metal4 shapes and
its Via1 to Via3 instances alone. No cell changed, and no instance other than
a via was added, removed or moved.

.. list-table::
   :header-rows: 1

   * - Level
     - Metal2 added, removed (um2)
     - Metal3 added, removed (um2)
     - Metal4 added, removed (um2)
     - Vias added, removed
   * - ``geneva16_top_eco``
     - 142.6, 42.0
     - 715.2, 48.7
     - 439.9, 8.0
     - 381, 137
   * - ``geneva16_165_top_eco``
     - 170.4, 29.9
     - 636.0, 43.4
     - 507.6, 11.2
     - 337, 92

The changed shapes lie between x = 1369.8 and 2356.4 um and y = 452.7 and
1174.1 um at ``geneva16_top_eco``, and between x = 1365.5 and 2356.4 um and
y = 457.3 and 1174.1 um at ``geneva16_165_top_eco``. That is east of the
tiles, which end at x = 1362.24 um, over the logic and the SRAM column.

Density
-------

The densities as the deck reports them, with those of the bases:

.. list-table::
   :header-rows: 1

   * - Layer
     - ``geneva16_top`` (``drc-03``)
     - ``geneva16_top_eco``
     - ``geneva16_165_top`` (``drc-04``)
     - ``geneva16_165_top_eco``
     - Rule
   * - Activ
     - 35.28%
     - 35.28%
     - 35.31%
     - 35.31%
     - 35 to 55%
   * - GatPoly
     - 19.47%
     - 19.47%
     - 19.32%
     - 19.32%
     - at least 15%
   * - Metal1
     - 31.49%
     - 31.49%
     - 31.58%
     - 31.58%
     - 35 to 60%
   * - Metal2
     - 17.64%
     - 17.65%
     - 17.39%
     - 17.39%
     - 35 to 60%
   * - Metal3
     - 21.80%
     - 21.83%
     - 20.99%
     - 21.01%
     - 35 to 60%
   * - Metal4
     - 19.90%
     - 19.91%
     - 19.88%
     - 19.90%
     - 35 to 60%
   * - Metal5
     - 15.44%
     - 15.44%
     - 15.45%
     - 15.45%
     - 35 to 60%
   * - TopMetal1
     - 6.00%
     - 6.00%
     - 6.00%
     - 6.00%
     - 25 to 70%
   * - TopMetal2
     - 0.00%
     - 0.00%
     - 0.00%
     - 0.00%
     - 25 to 70%

The areas that the deck's items give to reach each global minimum are those
of the bases on Metal1, Metal5, TopMetal1 and TopMetal2. They are smaller on
Metal2 to Metal4 by the metal that the ECO added:

.. list-table::
   :header-rows: 1

   * - Layer
     - ``geneva16_top_eco`` lacks (um2)
     - Against ``drc-03``
     - ``geneva16_165_top_eco`` lacks (um2)
     - Against ``drc-04``
   * - Metal2
     - 485,796
     - -102
     - 492,847
     - -142
   * - Metal3
     - 368,733
     - -669
     - 391,619
     - -595
   * - Metal4
     - 422,337
     - -433
     - 422,652
     - -498

The same windows of the fill check fail as at the bases. At
``geneva16_top_eco`` they give 10.35 to 24.51% on Metal2, 13.45 to 18.38% on
Metal3, 7.29 to 15.69% on Metal4 and 10.92 to 21.70% on Metal5, which agrees
with run ``drc-03`` to its one decimal. At ``geneva16_165_top_eco`` they give 9.90 to 24.14%, 12.82 to
17.79%, 7.21 to 15.69% and 10.75 to 22.08%. The highest Metal3 and Metal4
windows there (17.79 and 15.69% against 17.7 and 15.6% in run ``drc-04``)
are the one from x = 800 to 1600 um and y = 383.14 to 1183.14 um, which holds
part of the ECO's wiring.

Antenna
-------

The kit's own antenna deck was run through ``run_drc.py --antenna_only``.
The stricter copy was made at run time from the kit's ``antenna.drc`` and is
not kept in the repository. The earlier records give the copy's behaviour
but not its substitutions, so it was written again from that description
with four ``sed`` substitutions:

* the script folder is set to the kit's, so that the copy reads the kit's
  rule tables;
* each layer's step of the cumulative ratios also measures the net's
  diffusion (``'d' => diode``);
* that step's ratio is ``area(d) > 0.16 ? 0 : area(m) / area``, so a net
  counts only until it reaches a diffusion through the layers up to that
  step;
* the diode flag of every gate is 0.

Whether this copy equals the one of runs ``drc-02`` to ``drc-04`` was
therefore not checked byte for byte. It was checked instead on a five-gate
layout drawn as in run ``drc-04``, each gate 0.13 x 0.5 um, which gave the
same pattern of findings, 26 items in the kit's deck and 20 in the copy:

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
     - Ant.b, 769 on Metal1, 777 from Metal2 up
   * - 1,500 um2 of Metal1, joined to a diffusion on Metal1
     - Ant.e, ratio 23,097
     - clean
   * - 4 um2 of Via1, no diffusion
     - Ant.d, ratio 61.5
     - Ant.d, ratio 61.5
   * - 36 um2 of Via1, joined to a diffusion on Metal1
     - Ant.f, ratio 554
     - clean

The second and third gates were drawn afresh, so their ratios differ from
those of run ``drc-04`` (868 and 23,190).

.. list-table::
   :header-rows: 1

   * - Deck
     - GDS
     - Options
     - Categories
     - Violations
     - Time (base)
   * - the kit's deck
     - ``geneva16_top_eco.gds``
     - ``--antenna_only --density_thr=1``
     - 31
     - 0
     - 402 s (392 s)
   * - the kit's deck
     - ``geneva16_165_top_eco.gds``
     - ``--antenna_only --density_thr=1``
     - 31
     - 0
     - 402 s (451 s)
   * - stricter copy
     - ``geneva16_top_eco.gds``
     - ``klayout -b``, ``-rd threads=1``
     - 31
     - 0
     - 361 s (385 s)
   * - stricter copy
     - ``geneva16_165_top_eco.gds``
     - ``klayout -b``, ``-rd threads=1``
     - 31
     - 0
     - 361 s (432 s)

All four runs ended with exit status 0. The kit's runs printed ``No DRC
violations detected in the layout``. Both decks logged only the kit's note
that five rule values outside the antenna rules (NW_f1_digibnd,
Cnt_c_digibnd, Cnt_c_sram, Sdiod_b and Sdiod_c) were taken from its default
table, and no error. The reports were counted by a short script that reads
each report's categories and items. Every net of the top is checked, so the
new flops' gates and the touched nets are among them.

Not checked
-----------

* The tiles were not run again. The comparison found every cell below the
  top unchanged, the tiles included, so their figures are those of runs
  ``drc-03`` and ``drc-04``.
* The off-grid pin shapes of the kit's SRAM still have no waiver and are not
  reported upstream.
* The density rules fail at both levels, since the block holds no fill. No
  fill was made or tried.
* The DRC runs were not seen to fail on a layout with a known violation,
  other than through the density and off-grid items that they report.
* The stricter antenna copy was rebuilt from its description and checked
  on the test layout, not compared with the earlier copies. The test layout
  covers Ant.b, Ant.d, Ant.e and Ant.f. Ant.a, Ant.c and the diode rules
  (Ant.g to Ant.i) were not tried on it.
