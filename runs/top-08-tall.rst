Top run 08: a taller tile
=========================

In runs top-06 and top-07 the die was set by its width, and the tile block
(1168.02 um) was shorter than the core, leaving bands of about 50 um above
and below it that added height and no routing. A tile of another aspect at
the same 68% lets the block fill the height that the width gives. The floorplan
document derives the aspect (0.86), and run tile-03 built the tile at
705.60 x 608.58 um, which saves 88 um of width. This attempt keeps the BIST
port of run top-07 in the east strip, widened to 150 um, with a logic column
of 100 um (``make top FLOW_VARIANT=tall``). That command rebuilds the run as
it ran at commit ``ff3e786``, the commit of this record.

The first try lost 640 rows in the power-grid step (``PDN-0253``, slivers of
rows that no strap can reach) and failed placement: with the tile's straps
at a new phase the first VDD strap stood more than half a pitch into the
core, the grid's pattern begins at its offset, and the west strip and the
vertical channel got no VSS strap. The grid now begins with the strap of
either net that falls first.

::

   floorplan: die 2585.28 x 1292.76 um (3.342 mm2, aspect 2.000), core 2546.88 x 1254.96 um
   floorplan: west strip 60.48 um, logic column 101.08 um, SRAM column 794.48 um, east strip 149.88 um, pair strip 52.92 um
   [INFO GRT-9010] 207 gcell edges exceed the adjusted capacity by 310 tracks; all have free tracks.
   7_groute: cells 10106, setup wns 0.056 tns 0.000, hold wns 0.100 tns 0.000

.. list-table::
   :header-rows: 1

   * - Figure
     - top-07
     - top-08
   * - Die
     - 3.480 mm2
     - 3.342 mm2
   * - Top cells over the free area (floorplan)
     - 17.7%
     - 22.0%
   * - Overflow, first route
     - 202
     - 310
   * - Nets leaving the pair 3 strip by the west end only, east end only
     - 87, 197
     - 52, 244

The die shrank by 4%, but the mouths, now 72.92 um, carried the same nets,
and the east mouth of pair 3, next to the BIST pins, had 244 nets that leave
only by it, besides 148 shared with other strips. This run was not taken further than global route.
