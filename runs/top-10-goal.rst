Top run 10: the outline goal
============================

Run top-09 routed at 3.342 mm2, 5.4% over the outline goal of
3,170,000 um2. Its die was set by its width, and the taller tile block
(1243.62 um) stood 11.34 um lower than the core. This run lets the block set
the core height exactly (329 rows, after a rounding fix in the floorplan
script that had added a row when the block fitted to the row) and narrows
what lies beside it: core margins of 7.56 um north and south and 9.6 um west
and east, since the port registers keep their own lane inside the core, a
logic column of 130 um and an east strip of 70 um. The strips take 13 rows,
for mouths of 69.14 um. The east strip's vertical buses overflowed Metal2
and Metal4 at global route (427 and 531 tracks in a trial with a 66 um strip
and the tile of aspect 0.85), so Metal2 and Metal4 keep 80% and 90% of their
tracks instead of 70% and 80%. With the reserve of run top-09 this outline
overflowed 634 tracks and left two router violations and 212 antenna
violations.

The first routed layout then left one router violation, a Metal3 spacing at
``u_tile0/out_q[0]``: the tile's own wire meets each west pin 0.38 um
inside it, the abstract merged that wire into its obstruction, and the
top's router stopped its line end 0.16 um from it, short of the 0.21 um
spacing, although both shapes are of the same net and the pin joins them.
Rerouting the net gave the same marker, and an abstract with the exact
Metal3 shapes gave 23 of them. The abstract now keeps the real shapes on
Metal3 and moves each shape that touches a pin on its layer into that pin
(178 shapes of 215 pins in the tile), and the layout routes with no marker.

::

   floorplan: die 2517.12 x 1258.74 um (3.168 mm2, aspect 2.000), core 2497.92 x 1243.62 um
   floorplan: west strip 60.48 um, logic column 129.40 um, SRAM column 794.48 um, east strip 72.60 um, pair strip 49.14 um
   [INFO GRT-9010] 144 gcell edges exceed the adjusted capacity by 147 tracks; all have free tracks.
   [INFO GRT-9010] 103 gcell edges exceed the adjusted capacity by 106 tracks; all have free tracks.
   7_groute: cells 9841, setup wns 0.136 tns 0.000, hold wns 0.100 tns 0.000
   final: cells 9941, setup wns 0.124 tns 0.000, hold wns 0.102 tns 0.000
   [INFO ANT-0002] Found 0 net violations.
   [INFO DRT-9903] check_drc: 0 violations.

.. list-table::
   :header-rows: 1

   * - Figure
     - top-09
     - top-10
   * - Die
     - 2585.28 x 1292.76 um, 3.342 mm2
     - 2517.12 x 1258.74 um, 3.168 mm2
   * - Top cells over the free area (floorplan)
     - 22.0%
     - 26.0%
   * - Overflow, first route and after repair
     - 65, 77
     - 147, 106
   * - Tightest area at global route
     - 130%
     - 135%, beside pair 2's west mouth
   * - Nets leaving only by the west end, by strip (south to north)
     - 102, 131, 180, 164
     - 107, 165, 163, 162
   * - Nets leaving only by the east end
     - 173, 100, 83, 58
     - 141, 100, 92, 55
   * - Setup, hold at the final stage (ns, the flow's own)
     - +0.196, +0.101
     - +0.124, +0.102
   * - Router and antenna violations
     - 0, 0
     - 0, 0

As in run top-09 the remaining overflow is against the adjusted capacity,
and every edge still had free tracks. The sign-off verdicts of this layout
are in the release record.
