Run geneva8-02: the 8-target derivative's floorplan candidates
===============================================================

The derivative builds the tile at two scatterers. Its first synthesis gave a
tile of 10,580 cells (861 flops, 134,395 um2, 146,934 um2 with scan flops)
and a top of 4,938 cells (1,519 flops, 127,663 um2 with scan flops), against
the plan's 10,700 and 5,000. The released single SRAM column needs 1,163.76
um of core height, so it keeps the 16-target die, and the utilization
targets give about 2.19 mm2 (Top-level floorplan, The 8-target derivative).
This run placed three arrangements and routed each globally. Every figure
below is the flow's own at the slow corner, from ``make CONFIG=geneva8`` at
eight threads, with ``FLOW_ARRANGEMENT`` naming the candidate and ``TILE``
and ``TOP`` folders of its own.

The plan review (design review, Review of the 8-target derivative) was
given its documents before any layout. Its report came in after a first
trial placement of the row, which had shown the clip event's path below,
and before any of the runs compared here.

First placement
---------------

The first placement of the row had tiles 0 to 3 from west to east and
strips of 11 rows. Its worst path at placement ran from the combiner's stage
10 sums through the rounding into the sequencer's ``clip_seen``::

   3 0.021 0.172 0.199 5.386 ^ _06866_/Y (sg13g2_a21oi_2)
   2 0.031 0.409 0.474 5.859 ^ _06867_/Y (sg13g2_nor2b_1)
   1 0.075 0.423 0.528 6.387 v _07481_/Y (sg13g2_nand2_2)
   ...
                                     -0.600   slack (VIOLATED)

The sums take 5.4 ns before the wire to the sequencer, so the combiner now
registers the event beside the DAC register, and the sequencer counts it one
edge late and adds it to the snapshot. The status is the same in every cycle
(specification, The 8-target configuration). With the order 0, 2, 1, 3, which
puts the tiles that stage 10 adds side by side, placed setup went to -0.270
ns.

Pair mouths
-----------

With that order the first full pass routed with 253 antenna violations on
long Metal3 runs in the strip, which the global routes had shown as 6, and
three spacing violations at tile pins only 1 um deep. Detailed routing now
repairs antennas for up to three rounds on this level, and the tile's south
pins are 2 um deep. That run ended with no violation, +0.418 ns setup and
+0.101 ns hold, but its global route left overflow. ``make mouths-top`` and
``flow/checks/congestion_regions.tcl`` placed it:

.. list-table::
   :header-rows: 1

   * - Trial
     - Overflow, first route and after repair
     - Where, after repair
     - Setup at global route (ns)
   * - strips of 11 rows
     - 275, 379
     - the ends of every mouth that faces the gap or the east column
     - -0.536
   * - strips of 14 rows, strip under the tiles of 42 um
     - 279, 175
     - pair 2's east end 52, pair 3's east end 33
     - +0.246
   * - and both BIST fences in the gap
     - 671, not routed
     - every mouth facing the gap, and vertically over the gap
     - stopped (GRT-0116)
   * - and the fences two lanes above the south edge (write fence back in the east column)
     - 70, 54
     - pair 1's west end 15, over the SRAMs 26
     - +0.024
   * - and strips of 16 rows (adopted)
     - 22, 5
     - one track each at five edges, all with free tracks
     - +0.480

The fences had covered the rows above the BIST pins, so the legalizer moved
the pins' port buffers out of them into pair 2's strip, whose mouth then
carried 237 nets east, 152 of them those buffers' nets::

   152 east netN
   138 other bist_trunk_out_N
   mouths: strip 126.34 to 189.26 um, 8 nets west, 237 east, 233 to other strips or both ends

With the band above the pins the same mouth carried 92 nets east. Putting
both fences in the gap sent every trunk and the read data through the four
mouths that face it, and that trial was dropped.

Candidates
----------

Each candidate was placed and routed globally with the adopted settings:
strips of 16 rows, a strip under the tiles of at least 42 um, the fences as
above, mouth stacks out, and the baseline with the 16-target settings and a
west strip of 76.80 um, which its straps need at a tile of 393.60 um.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``column``
     - ``row`` (adopted)
     - ``row-wide``
   * - Die
     - 2,365.92 x 1,183.14 um, 2.799 mm2
     - 2,275.20 x 1,137.78 um, 2.589 mm2
     - 2,230.08 x 1,115.10 um, 2.487 mm2
   * - Tile
     - 393.60 x 570.78 um
     - 490.56 x 457.38 um
     - 517.44 x 434.70 um
   * - Setup placed, after the tree, at global route (ns)
     - -0.984, +0.613, +0.540
     - -0.314, +0.467, +0.480
     - -0.132, +0.245, +0.173
   * - Overflow, first route and after repair
     - 134, 131
     - 22, 5
     - 407, 427
   * - Worst region after repair
     - pair 2 mouth, west end, 50
     - five single tracks
     - gap, vertical, 167; pair 0 mouth, east end, 84
   * - Pair strip to its tile's load pins
     - 1,098 to 1,971 um
     - 598 to 749 um
     - 616 to 794 um

The distances are those of ``floorplan:`` lines of each floorplan log, from
the middle of each pair's strip to the mean of its tile's load pins::

   floorplan: pair 0 strip centre to the load pins of u_tile0, 749 um (547 across, 202 up or down)
   floorplan: pair 2 strip centre to the load pins of u_tile2, 598 um (86 across, 512 up or down)

The ``row`` candidate is adopted. It is 0.21 mm2 smaller than the baseline
and the only one of the three whose global route leaves no edge more than
one track over. The ``row-wide`` die is 0.10 mm2 smaller, but its east column
of 120 um sends the BIST nets and the east pairs' nets through the gap, and
its ring pins down the tile channels.

What was not run
----------------

* The candidates were judged at global route. Only the adopted one was
  routed in detail and signed off (run ``geneva8-03-first-pass``).
* Strips of 15 rows, a narrower strip under the tiles than 42 um and other
  pair gaps were not tried.
* The adopted die is 18% over the outline that the targets give (about
  2.19 mm2). No candidate that reaches it was found.
