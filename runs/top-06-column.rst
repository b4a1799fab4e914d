Top run 06: one column with sized mouths
========================================

The first floorplan set its die height by a column of 1412.16 um, whose 20 um
halos on every side and 16-row strips were fixed rather than derived. This
attempt keeps the column and sizes it: 10 um halos at the pin edges, 2.4 um
between pairs, 5 um at the sides, and pair strips that take the height the
core leaves. The die then follows from the width of the regions beside the
column, with a logic column of at least 140 um and an east strip of 60 um,
on the first tile outline (749.76 x 570.78 um).

Without a fence, the placer put the BIST return multiplexer and the BIST
write registers at the centroid of the four pairs, inside the pair 2 strip,
and its mouth then carried every BIST bus: 2,702 tracks of overflow, most of
it at the west mouths of pairs 2 and 3 (congestion report, nets
``pair_data``, ``bit_mask`` and ``write_data``). The return path was then
fenced in the south half of the logic column, the BIST pins moved from under
the SRAM column to below ``u_tile3`` and the logic column, and Metal3 and
Metal5 kept 85% and 90% of their tracks. The run below is that state, as
``make top FLOW_VARIANT=column TILE_VARIANT=wide`` rebuilds it up to global
route at commit ``ff3e786``, the commit of this record.

::

   floorplan: die 2623.20 x 1311.66 um (3.441 mm2, aspect 2.000), core 2584.80 x 1273.86 um
   floorplan: west strip 60.48 um, logic column 139.96 um, SRAM column 794.48 um, east strip 60.60 um, pair strip 56.70 um
   strips: 376 cells of bist_return fenced on the west side
   [INFO GRT-9010] 312 gcell edges exceed the adjusted capacity by 432 tracks; all have free tracks.
   7_groute: cells 9893, setup wns 0.140 tns 0.000, hold wns 0.096 tns 0.000

.. list-table::
   :header-rows: 1

   * - Figure
     - top-05
     - top-06
   * - Die
     - 4.214 mm2
     - 3.441 mm2
   * - Top cells over the free area (floorplan)
     - 9.8%
     - 18.7%
   * - Global-routing overflow
     - 0
     - 432 tracks
   * - Setup, hold at global route (ns)
     - +0.246, +0.101
     - +0.140, +0.096

The overflow stayed at the west mouths of pairs 1 and 2, where the BIST
write buses, which still entered from the west, met the read data leaving for
the fence. A fence for the BIST write registers beside the return path made
it worse (928 tracks, and a setup miss of 2.2 ns on the DAC path, whose
combiner now stood far from the east strip), since every BIST bus then came
up the logic column. This run was not taken further than global route.
