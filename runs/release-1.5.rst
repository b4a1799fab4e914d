Release run 1.5: the DAC clip flag on both 16-target tops
=========================================================

Commit ``cd53e3f`` was cloned into an empty folder beside the locked files,
with ``build/`` a link to an empty folder, and built and signed off with::

   make handoff-geneva16_top_eco THREADS=8
   make handoff-geneva16_165_top_eco THREADS=8
   make signoff THREADS=8 SIGNOFF_FLAGS=--record
   signoff run signoff/geneva16_top_eco.toml --release -j 5
   signoff run signoff/geneva16_165_top_eco.toml --release -j 5

The two hand-offs built every level of both 16-target configurations and
both ECO levels in 4 min 45 s and 5 min 11 s. CI's dry run shared the
machine throughout, and every time includes that load.

Verdicts
--------

``make signoff`` gave SIGNOFF PASS at all nine levels and passed, the
project's checks included, in 1 h 29 min after the two hand-offs::

   SIGNOFF PASS geneva_tile: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record
   SIGNOFF PASS geneva_top: 30 passed; not applicable: frozen, rebuilt, faults, record
   SIGNOFF PASS geneva_top_eco: 31 passed; not applicable: rebuilt, faults, record
   SIGNOFF PASS geneva16_tile: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record
   SIGNOFF PASS geneva16_top: 30 passed; not applicable: frozen, rebuilt, faults, record
   SIGNOFF PASS geneva16_165_tile: 27 passed; not applicable: frozen, macros, rebuilt, levels, goals, faults, record
   SIGNOFF PASS geneva16_165_top: 30 passed; not applicable: frozen, rebuilt, faults, record
   SIGNOFF PASS geneva16_top_eco: 31 passed; not applicable: rebuilt, faults, record
   SIGNOFF PASS geneva16_165_top_eco: 31 passed; not applicable: rebuilt, faults, record

The release runs of both ECO levels gave SIGNOFF PASS, the recorded
figures of the working folder within 2% (``record``: 19 of 19 items)::

   SIGNOFF PASS geneva16_top_eco: 32 passed; not applicable: rebuilt, faults
   SIGNOFF PASS geneva16_165_top_eco: 32 passed; not applicable: rebuilt, faults

The project's checks of every configuration, the ECO levels' included
(``make checks-clip``), gave PASS, or OPEN with every miss on the pending
list (the tops' utilization and the tile views' shift-mode reset arcs). On
both ECO levels they gave:

.. list-table::
   :header-rows: 1

   * - Check
     - ``geneva16_top_eco``
     - ``geneva16_165_top_eco``
   * - Flat timing, func setup and hold (ns)
     - +0.214, +0.184, as the base
     - +0.263, +0.206, as the base
   * - clk_core insertion slow and fast, skew across the tiles (ns)
     - 2.093, 0.895; 0.099, 0.085, as the base
     - 1.915, 0.821; 0.101, 0.080, as the base
   * - Scan shift
     - PASS, 21 chains, longest 356 flops
     - PASS, 21 chains, longest 356 flops
   * - Pins and straps against the base (drop-in)
     - PASS, 731 pins, 65 straps
     - PASS, 731 pins, 65 straps
   * - CI gate, abstract antennas
     - PASS
     - PASS

The four-state check of the changed RTL gave ``XCHECK PASS``.

Hashes
------

Every level rebuilt from commit ``cd53e3f``. The released levels of
releases 1.2 to 1.4 rebuilt to the hashes of their releases, and the ECO
levels to those of the working folder on which runs ``eco-04-clip-flag``
and ``drc-05-kit-deck-clip`` were made:

.. list-table::
   :header-rows: 1

   * - Level
     - DEF
     - GDS
   * - ``geneva_tile``
     - ``f9af9dc8...``
     - ``282bae1c...``
   * - ``geneva_top`` (base of release 1.2)
     - ``e86b2dce...``
     - ``2c587df3...``
   * - ``geneva_top_eco`` (release 1.2)
     - ``12e1f7a7...``
     - ``a66aad01...``
   * - ``geneva16_tile`` (releases 1.3 and 1.5)
     - ``111d2384...``
     - ``7642e314...``
   * - ``geneva16_top`` (release 1.3)
     - ``e5496030...``
     - ``7a52d8fe...``
   * - ``geneva16_165_tile`` (releases 1.4 and 1.5)
     - ``c271cb01...``
     - ``acfa3406...``
   * - ``geneva16_165_top`` (release 1.4)
     - ``439a660c...``
     - ``171ecd30...``
   * - ``geneva16_top_eco`` (release 1.5)
     - ``3a59c89a...``
     - ``4106ccde...``
   * - ``geneva16_165_top_eco`` (release 1.5)
     - ``5b5d49e7...``
     - ``91387ba2...``

Releases 1.0 and 1.1 rebuild from their own commits (``1ec5eb1`` and
``36625d7``, the release note, Rebuilding a release). Their records give no
hashes of their DEF and GDS, and they were not rebuilt for this record.

Hand-off
--------

``make handoff-geneva16_top_eco`` and ``make handoff-geneva16_165_top_eco``
wrote 28 files each, with a ``MANIFEST`` that names ``work tree clean at
commit cd53e3fcca1ac71316d57909229d238761afa170``: the ECO top's views and
the release's tile views. The pin comparison of each ECO top's abstract in
the hand-off with its base's gave::

   pin-compare: PASS, 731 signal pins in the same order and at the same positions, 65 TopMetal1 straps on the same grid, as in build/geneva16_top/views/geneva16_top.lef
   pin-compare: PASS, 731 signal pins in the same order and at the same positions, 65 TopMetal1 straps on the same grid, as in build/geneva16_165_top/views/geneva16_top.lef

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``geneva16_top`` (1.3)
     - ``geneva16_top_eco``
     - ``geneva16_165_top`` (1.4)
     - ``geneva16_165_top_eco``
   * - Setup, func, slow / typical / fast (ns)
     - +0.255 / +1.707 / +2.186
     - +0.034 / +1.707 / +2.186
     - +0.212 / +1.100 / +1.560
     - +0.042 / +1.100 / +1.560
   * - Hold, func, slow / typical / fast (ns)
     - +0.247 / +0.189 / +0.085
     - +0.247 / +0.189 / +0.085
     - +0.328 / +0.184 / +0.096
     - +0.328 / +0.184 / +0.096
   * - Setup slow and hold fast, shift (ns)
     - +4.929, +0.096
     - +4.661, +0.096
     - +4.394, +0.096
     - +3.826, +0.096
   * - Power on the workload, typical corner (mW)
     - 40.54
     - 40.54
     - 42.40
     - 42.40
   * - Static drop, worst rail
     - 0.54%
     - 0.54%
     - 0.79%
     - 0.79%
   * - Nets whose wiring changed, cells changed
     -
     - 63, 0
     -
     - 61, 0

In functional mode every slack but the slow corner's setup is the base's to
the picosecond, since the new logic holds only the worst setup paths there.
In shift mode the re-stitched chains take 0.27 and 0.57 ns of the slow
corner's setup, with more than 3.8 ns left. The bench gave 100% throughput and a
latency of 11 advancing cycles on the changed RTL and on both ECO netlists.

Worst paths
-----------

The worst setup path of each ECO level at the slow corner ends on the
accumulator, from the sign-off's report of the release run (``make
path-excerpts`` with the ECO level as the top)::

   Slack 0.0342 ns (MET), path group clk_core
   Startpoint: u_combiner.west_sum_i[6]$_DFF_P_
   Endpoint: spare_38_sdfrbpq_1_0
        5  163.9775    0.2686    0.3127    2.2790 ^ rebuffer5645/X (sg13g2_buf_4)
                                                    ... 19 lines left out
        1    4.1930    0.1142    0.0910    7.4497 ^ spare_38_nand2_1_2/Y (sg13g2_nand2_1)
        1    4.0026    0.0772    0.1390    7.5887 v spare_38_o21ai_1_1/Y (sg13g2_o21ai_1)
        1    5.2300    0.0632    0.0782    7.6669 ^ spare_38_nand2_1_1/Y (sg13g2_nand2_1)
                       0.0632    0.0004    7.6673 ^ spare_38_sdfrbpq_1_0/D (sg13g2_sdfrbpq_1)

   Slack 0.0418 ns (MET), path group clk_core (geneva16_165_top_eco)
   Startpoint: u_combiner.east_sum_i[1]$_DFF_P_
   Endpoint: spare_38_sdfrbpq_1_0

The worst hold paths at the fast corner are the bases': ``u_sequencer.write_data[14]``
into an SRAM of pair 0 at +0.085 ns (1.3's top) and ``bist_wdata[35]`` into
``u_bist.write_data[35]`` at +0.096 ns (1.4's top). The new logic's worst
hold at the fast corner is +0.165 and +0.170 ns at the accumulator's scan
input (run ``eco-04-clip-flag``). The base's worst setup path, the
saturation into ``dac_i``, reads +0.256 ns against +0.255 ns in release
1.3's top and +0.207 ns against +0.212 ns in release 1.4's.

Spares
------

The ECO uses 22 spare cells on release 1.3's top and 23 on release 1.4's,
each from the spare modules of the base, three ``sdfrbpq_1`` flops among
them. The specification's section The DAC clip flag lists them by function
and module, and run ``eco-04-clip-flag`` gives the taps and the nets routed
again. Every base cell keeps its master and place (cells added, removed,
resized and moved: 0, 0, 0, 0 at both levels).

Not run or not checked
----------------------

* Releases 1.0 and 1.1 were not rebuilt.
* The kit's DRC and antenna decks ran by hand on the ECO GDS of the working
  folder (run ``drc-05-kit-deck-clip``), which these GDS equal byte for
  byte; they gave the bases' categories and counts.
* The release runs of both ECO levels ran once the tiles' sign-off had
  passed in this folder, beside the last levels of ``make signoff``, in
  folders of their own.
* The 71 hand-made mutants of the new logic that the bench caught were
  made on an earlier form of the changed RTL, in which the held bit and the
  sticky bit were bits of the gated held word and sticky vector. They were
  simulated outside the sign-off, and were not run again on the final form.
  On the released form, the sign-off's own mutant check was run later with
  seeds 2 to 6 at both ECO levels (run ``mutants-02-clip-flag``): three
  distinct mutants fell in the flag's logic at each level, and all were
  caught, one of them only by the further bench. None was drawn in the held
  bit, the sticky bit or bit 25.
* No ECO layout was made on the 20-target block, and no base layer of
  either 16-target top was changed.
