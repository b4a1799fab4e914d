Top run 07: the BIST port in the east strip
===========================================

Run top-06 showed that each pair strip carries most of its nets through
its west mouth of 77 um, while only 15 to 56 nets leave by its east end
alone (``make mouths-top``). This attempt fences the whole BIST port, write registers and return
path, in an east strip of 130 um, and puts the BIST input and read pins on
the south edge below it, so that the BIST buses enter the strips from the
east and the functional nets leave to the west. The logic column shrinks to
85 um. The tile keeps its first outline (``make top FLOW_VARIANT=east
TILE_VARIANT=wide``). That command rebuilds the run as it ran at commit
``ff3e786``, the commit of this record.

::

   floorplan: die 2638.08 x 1319.22 um (3.480 mm2, aspect 2.000), core 2599.68 x 1281.42 um
   floorplan: west strip 60.48 um, logic column 85.24 um, SRAM column 794.48 um, east strip 130.20 um, pair strip 60.48 um
   strips: 161 cells of bist_write fenced on the east side
   strips: 376 cells of bist_return fenced on the east side
   [INFO GRT-9010] 184 gcell edges exceed the adjusted capacity by 202 tracks; all have free tracks.
   [INFO GRT-9010] 233 gcell edges exceed the adjusted capacity by 258 tracks; all have free tracks.
   7_groute: cells 10220, setup wns -0.597 tns -2.349, hold wns 0.090 tns 0.000

.. list-table::
   :header-rows: 1

   * - Figure
     - top-06
     - top-07
   * - Die
     - 3.441 mm2
     - 3.480 mm2
   * - Overflow, first route and after repair
     - 432
     - 202, 258
   * - Nets leaving the pair 2 strip by the west end only, east end only
     - 127, 35
     - 202, 176
   * - Setup, hold at global route (ns)
     - +0.140, +0.096
     - -0.597, +0.090

Both ends of the strips now carry their share, and the overflow fell by half.
The remaining overflow sat at the east mouths, where the return path's 256
read bits came out beside the write buses, and at the west mouth of pair 2.
The setup miss is the path from the combiner's sum registers to the DAC
register in the east strip: its last adder stood in the narrow logic column,
and the 800 um wire across the SRAM column had no place for a buffer. The
die grew, because the narrower logic column does not pay for the wider east
strip. This run was not taken further than global route.
