Tile run 03: the taller outline
===============================

The top's outline is set by its width, and at the first tile outline
(749.76 x 570.78 um) the tile block stood 86 um lower than the core that the
width gives (runs top-06 and top-07). The tile keeps its 68% utilization and
takes a core aspect of 0.86 instead of 0.76, derived in the floorplan
document (section Tile outline). The RTL, the constraints and every other
setting are unchanged. The pins stay on the west edge, which is now 37.8 um
longer, and the TopMetal1 straps stay symmetric about the middle of the
29.76 um channel.

::

   floorplan: 282930 um2 of cells, core 696.00 x 601.02 um, die 705.60 x 608.58 um
   floorplan: TopMetal1 VDD offset 63.840 um, pitch 72.96 um, 19 straps, aligned in R0 MX MY R180
   final: cells 22208, setup wns 0.301 tns 0.000, hold wns 0.059 tns 0.000
   SIGNOFF PASS geneva_tile: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 02
     - Run 03
   * - Die (um)
     - 749.76 x 570.78
     - 705.60 x 608.58
   * - Die area (um2), goal at most 436,000
     - 427,948
     - 429,414
   * - Setup slack, functional, slow (ns)
     - +0.180
     - +0.197
   * - Hold slack, fast (ns)
     - +0.054
     - +0.062
   * - Placed cells
     - 22,112
     - 22,208
   * - Cell area (um2)
     - 299,599
     - 300,150
   * - Power (mW)
     - not compared
     - 7.65

The sign-off ran on the working tree of commit ``1fa13a5`` with the
testbench of that commit (``signoff run signoff/geneva_tile.toml``), and gave
SIGNOFF PASS with all 29 applicable checks passed and the goal on the die
area met. The same four control mutants survived as in run 02 (91, 93, 101,
104).

The tile was then rebuilt once the flow read vias at the kit's resistance
per cut (run top-09 gives the cause), and signed off again with SIGNOFF PASS
at +0.299 ns of setup and +0.077 ns of hold, with 22,100 placed cells. The
repairs now see the via resistance that the sign-off's extraction counts, so
the tile's own margins grew. The figures of the release are those of the
clean run recorded in the release record.
