DRC run 06: the kit's DRC, density and antenna decks on the 8-target top
========================================================================

The checks of run ``drc-03-kit-deck-geneva16`` were repeated by hand on the
top GDS of the 8-target derivative's first pass (run
``geneva8-03-first-pass``, SHA-256 ``7cdac595...``), which holds its four
tiles (``653d9950...``) and eight SRAMs merged under the top cell
``geneva8_top``. None of these runs is part of ``make signoff``.

The DRC runs used the kit's own ``run_drc.py`` (KLayout 0.30.8, deep mode)
with every table, the extra rule set and the density rules, with
``--topcell`` and ``--density_thr=1``: once for density alone, once for the
antenna rules alone, and once for the rest of the deck with ``--mp=2``. The
stricter antenna copy of run ``drc-02-kit-deck-1.2`` was made at run time
from the kit's ``antenna.drc`` and run by ``klayout -b`` with one thread.
The first three ran side by side, the main deck after them, and the
sign-off of both levels and a mutant study shared the machine throughout.

.. list-table::
   :header-rows: 1

   * - Deck
     - Options
     - Categories
     - Items
     - Time
   * - density
     - ``--density_only --density_thr=1``
     - 19
     - 42: AFil.g, M1.j to M5.j, TM1.c and TM2.c one each, M2Fil.h 10,
       M3Fil.h and M4Fil.h 7 each, M5Fil.h 10
     - 353 s
   * - the rest of the deck
     - ``--mp=2 --density_thr=1 --no_density``
     - 862
     - 8,192, all metal1_pin_Offgrid
     - 2,727 s
   * - the kit's antenna deck
     - ``--antenna_only --density_thr=1``
     - 31
     - 0
     - 371 s
   * - the stricter antenna copy
     - ``klayout -b``, ``-rd threads=1``
     - 31
     - 0
     - 332 s

The density and main runs ended with exit status 1, the script's status
when it finds a violation, and the antenna runs with 0. Every table, the
extra rule set and the density deck logged its completion line::

   Violated rules are : {'M1.j', 'M3.j', 'M5.j', 'M2Fil.h', 'AFil.g', 'TM1.c', 'M4Fil.h', 'M3Fil.h', 'TM2.c', 'M5Fil.h', 'M2.j', 'M4.j'}
   Violated rules are : {'metal1_pin_Offgrid'}
   KLayout DRC Check Passed: No DRC violations detected in the layout.

Against the 16-target block
---------------------------

.. list-table::
   :header-rows: 1

   * - Rule
     - ``geneva16_top`` (``drc-03``)
     - ``geneva8_top``
     - Belongs to
   * - metal1_pin_Offgrid
     - 8,192
     - 8,192
     - the kit's SRAM
   * - M1.j to M5.j, TM1.c, TM2.c
     - 1 each
     - 1 each
     - density
   * - AFil.g, global Activ density
     - 0
     - 1
     - density
   * - M2Fil.h
     - 8
     - 10
     - density
   * - M3Fil.h, M4Fil.h
     - 6 each
     - 7 each
     - density
   * - M5Fil.h
     - 10
     - 10
     - density
   * - any antenna rule, either deck
     - 0
     - 0
     - antenna

The classes are those of the 16-target block with one more density rule,
AFil.g, which the 20-target block also broke (runs ``drc-01`` and
``drc-02``). Global Activ density is 33.70% against at least 35%: the top's
logic is sparse in a die that the row of tiles and the grid of pairs set,
and the 16-target top reached 35.28%. The window rules count more items
because the die has more 800 um windows. No rule is broken by the block's
own layout, the extra rules included. Every off-grid item lies inside an
SRAM outline, 1,024 in each, at 33.82 and 34.43 um above the outline's lower
edge or 84.58 and 85.18 um in the mirrored instances, as in the 16-target
tops.

.. list-table::
   :header-rows: 1

   * - Layer
     - ``geneva16_top`` (``drc-03``)
     - ``geneva8_top``
     - Rule
   * - Activ
     - 35.28%
     - 33.70%
     - 35 to 55%
   * - GatPoly
     - 19.47%
     - 21.28%
     - at least 15%
   * - Metal1
     - 31.49%
     - 28.73%
     - 35 to 60%
   * - Metal2 to Metal5
     - 17.64, 21.80, 19.90, 15.44%
     - 16.56, 20.71, 19.29, 14.53%
     - 35 to 60%
   * - TopMetal1
     - 6.00%
     - 5.97%
     - 25 to 70%

Not checked
-----------

* The tile GDS was run only as part of the top; the tile's own runs of the
  decks were not made.
* The off-grid pin shapes of the kit's SRAM still have no waiver. No fill
  was made, so every density rule stays open for the chip.
* The decks were not seen to fail on a layout with a known violation in
  this run, other than through the density and off-grid items.
