Top-level floorplan
===================

The top level ``geneva_top`` holds the four hardened scatterer tiles
(``u_tile0`` to ``u_tile3``), the eight table SRAMs
(``RM_IHPSG13_1P_256x64_c2_bm_bist``, 784.48 x 118.78 um) and the top logic:
the feeder, the table sequencer and its pair strips, the output combiner, the
ring node with its crossings, the BIST port and the capture-monitor pipeline.
The die is a 2:1 rectangle with its long edge east-west. From west to east it
holds a west strip, the 2 x 2 tile block, a logic column, the SRAM column and
an east strip.

The sizes below are derived from the tile's abstract and the SRAM's LEF by
the floorplan script, which also checks the power-strap alignment. Each
*measured* figure names the run record under ``runs/`` and the stage that
gave it. Figures marked *planned* are settings or results of the derivation.
The outline in this section is the one adopted in run ``top-10-goal``, and
the attempts that led to it are compared under Outline attempts.

Die and core
------------

The die is set by the tile block's height and by the width of the regions
beside it. The SRAMs block Metal1 to Metal4 over their whole area, and
Metal5 runs east-west, so every net that joins a pair strip to the
sequencer, the combiner or the BIST port turns north or south in the logic
column or in the east strip. Those two regions are therefore sized by their
vertical routing rather than by their cells.

The tile block is 1243.62 um high (two tiles of 608.58 um and the 26.46 um
channel), exactly 329 rows, and the core takes that height. With margins of
7.56 um north and south the die is 1258.74 um high, and the 2:1 aspect gives
a width of 2517.48 um, of which the core takes 2497.92 um on whole sites:

.. list-table::
   :header-rows: 1

   * - Region, west to east
     - Width
     - Set by
   * - Core margin
     - 9.60 um
     - port pins
   * - West strip
     - 60.48 um
     - vertical routing of the west tiles' pins (run top-02)
   * - Tile block
     - 1440.96 um
     - two tiles of 705.60 um and the 29.76 um channel
   * - Logic column
     - 129.40 um (at least 130 um planned, less the SRAM column's shift)
     - vertical routing past the pairs, about 350 nets at its south end
   * - SRAM column
     - 794.48 um
     - 784.48 um of SRAM and a 5 um side halo on each side
   * - East strip
     - 72.60 um (70 um planned, and the shift)
     - the BIST write buses, 142 nets up the strip
   * - Core margin
     - 9.60 um
     - as the west margin

The die is 2517.12 x 1258.74 um. The SRAM column is moved west by whole
sites from its planned position until no TopMetal1 strap straddles an SRAM
edge and the east strip holds a strap of each net, which takes 2.60 um from
the logic column and gives it to the east strip. The port registers keep a
lane of 10.08 um inside the core for the port buffers, so the margins carry
only the pins.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
     - Source
   * - Die
     - 2517.12 x 1258.74 um, 3.168 mm2, aspect 2.000
     - measured (top-10, floorplan)
   * - Core
     - 2497.92 x 1243.62 um
     - measured (top-10, floorplan)
   * - Core margin
     - 7.56 um north and south, 9.60 um west and east
     - planned
   * - Limit
     - die under 7 mm2, aspect 1.98 to 2.02
     - specification
   * - Goal
     - die at most 3,170,000 um2
     - specification, outline at the utilization targets, met with
       3,168,400 um2

Tile outline
------------

The tile keeps its 68% utilization and takes a core aspect of 0.86, which
gives a core of 696.00 x 601.02 um and a die of 705.60 x 608.58 um
(429,414 um2, measured in run tile-03). The aspect is chosen so that the
tile block fills the core height that the width gives. With the regions
beside the block fixed at 1134.72 um (west strip, channel, logic column of
150 um, SRAM column and east strip of 100 um, as first planned) and margins
of 19.2 um and 18.9 um, a die of 2:1 whose height is the block's
2 h + 26.46 um plus the margins needs

    2 (2 h + 26.46 + 37.80) - 38.40 = 1134.72 + 2 w,  with w h = 429,414 um2

which holds near h = 608 um. A flatter tile leaves bands above and below the
block that add height without adding routing, and a taller one makes the
block set the height. At the first outline (aspect 0.76, 749.76 x 570.78 um)
the same arrangement gives 3.44 mm2 (run top-06). The final outline keeps
this tile and narrows the margins and the regions beside it instead (run
top-10).

Tile block
----------

The four instances form a 2 x 2 block at x = 70.08 um, y = 7.56 um, which
fills the core height:

.. list-table::
   :header-rows: 1

   * - Instance
     - Position
     - Orientation
     - Signal pins face
   * - ``u_tile0``
     - north-west
     - R0
     - west strip
   * - ``u_tile1``
     - north-east
     - MY
     - logic column
   * - ``u_tile2``
     - south-west
     - MX
     - west strip
   * - ``u_tile3``
     - south-east
     - R180
     - logic column

The tile clock pin sits at the tile's inner corner, so the four clock pins
meet at the block centre. The ``clk_core`` port stands on the south edge
below the vertical channel, which leads the clock trunk to that point (see
Clock tree below).

The vertical channel is 29.76 um. It is not chosen freely: a mirrored tile
maps a strap at x to x0 + 2 W + c - x, so the TopMetal1 straps of all four
instances meet VDD on VDD only when the channel equals 2 (x_VDD - W) modulo
the strap pitch, with W the tile width and x_VDD the position of a tile VDD
strap. The tile places its straps symmetrically about the middle of that
channel for any width, and the top's floorplan script confirms the channel
from the abstract (29.76 um, inside the limit of 30 um). The horizontal
channel is 26.46 um, the largest whole number of rows within 30 um. Both
channels carry soft placement blockages, so that only the clock tree and
repair can put buffers there.

SRAM column
-----------

The SRAMs stand from north to south as pairs 0 to 3 for tiles 0 to 3. In
each pair bank A is in R0 above the pair strip and bank B in MX below it, so
both face their pins to the strip that holds the pair read register, the bank
multiplexer and the address, data and BIST multiplexers. The column is

    8 x 118.78 + 3 x 2.40 + 4 x (2 x 10.00 + 13 x 3.78) = 1234.00 um

high: eight SRAMs, three gaps between pairs, whose back edges carry no pins,
and four pair mouths. A mouth is the pair strip and the two pin-side halos.
The strip takes the height that the core leaves after the SRAMs, the gaps
and the halos, and at least 49.14 um (13 row heights), so the mouth is
69.14 um high. The column stands 4.81 um clear of the core's north and south
edges. The SRAM edges do not fall on the 3.78 um row grid, since the pair
pitch of 309.10 um is no whole number of rows, and the rows that the halos
cut are removed, so each strip holds 12 whole rows (45.36 um) of cells in
the final layout of both configurations (design review, D-1). The mouth's
tracks, not its rows, set the column height.

.. list-table::
   :header-rows: 1

   * - Halo
     - Width
     - Reason
   * - Pin side
     - 10.0 um
     - pin access for the router, no cells against the pin edge
   * - Back, between pairs
     - 2.4 um
     - no pins, space for the SRAMs' own edge rules
   * - West and east sides
     - 5.0 um
     - no pins

The halos are hard placement blockages, and the floorplan removes the rows
inside them, since their rails would tie a stack of vias to every TopMetal1
strap there. The first floorplan used a halo of 20 um on every side (design
review, DR-11), and the outline goal of the limits is still derived with it.
The halos were sized down per side because the mouths, not the halos, carry
the pair's nets (see below), and the floorplan check holds the layout to the
widths above.

Each pair exchanges about 350 nets with the rest of the top: its read and
write requests from the sequencer (about 60), its load word to its tile
(67), the BIST write data, mask, address and control (142) and its 64 read
bits back to the BIST port. The SRAMs close Metal1 to Metal4 above and below
the strip, so every one of them passes a mouth on Metal3 or Metal5. A
69.14 um mouth offers 164 tracks on each of the two layers at 0.42 um, so
both ends of every strip are used:

* The BIST port registers that drive the SRAMs' BIST pins (write data,
  mask, address and enables) stand in a fence over the east strip, so the
  142 BIST write nets enter each strip from its east end. The BIST enable
  registers, which also feed the sequencer, are left to the placer.
* The BIST return path (the 4:1 multiplexer of the pair read registers, the
  ``bist_rdata`` registers and their select registers) stands in a fence
  over the south half of the logic column, and the functional nets and read
  bits leave by the west end.

Each BIST write register drives the same pin of all eight SRAMs. Left to
the repairs, such a net became a string of the smallest buffers: in release
1.1 the top's worst setup path ran from ``u_bist.bit_mask[8]`` through
thirteen ``buf_1`` and ``inv_1`` repeaters to pair 0, bank B, with 6.95 ns of
data path and +0.091 ns of slack at the slow corner. The placement script
now builds every such net before global placement as a two-level tree. The
register drives one ``sg13g2_buf_8`` trunk buffer, which the placer puts in
the east strip, and the trunk drives one ``sg13g2_buf_4`` repeater for each
pair, which drives the pin of both banks along the strip. The 138 repeaters of a
pair stand firm in a block at the east end of its strip, in
the rows nearest the strip's middle, so every write net enters the strip
once and runs west on the strip's own tracks.

Without the fences the placer put these registers and the return
multiplexer at the centroid of the four pairs, inside a pair strip, whose
mouth then carried every BIST bus (runs top-06 and top-07). At global route
in run top-10 (``make mouths-top``) each strip had 107 to 165 nets that leave
only by its west end, 55 to 141 only by its east end, and 134 to 241 shared
with other strips, such as the request and BIST write buses. The fence over
the logic column leaves its southmost 31 um free, where the port buffers of
``bist_rdata``, the scan ports and ``rst_core_n`` stand beside their pins.

Columns and strips
------------------

.. list-table::
   :header-rows: 1

   * - Region
     - Width
     - Contents
   * - West strip
     - 60.48 um
     - input capture, first capture-monitor stage, advance and strobe copies
       and reset release registers for ``u_tile0`` and ``u_tile2``, sample
       delay line
   * - Tile block
     - 1440.96 um
     - four tiles and two channels
   * - Logic column
     - 129.40 um
     - combiner, sequencer, core side of the ring crossing, advance and
       strobe copies and reset release registers for ``u_tile1`` and
       ``u_tile3``, ring node at the north end, BIST return path in the
       south half
   * - SRAM column
     - 794.48 um
     - four pairs, 784.48 um of SRAM and a 5 um halo on each side
   * - East strip
     - 72.60 um
     - BIST write registers, DAC registers, second capture-monitor stage

The registers of the edge interfaces are placed by the flow before global
placement, each in the row nearest its own pin, and held there:
``adc_*`` capture (the west copies of valid and ramp start) and ``cap_in``
first stage along the west strip, ``cap_out`` second stage and the DAC
register along the east strip. A lane of 10.08 um between these registers and
the die edge stays free for the port buffers and the clock tree. The capture
bus therefore runs straight across the die, bit for bit, on Metal5 over the
tiles and over the SRAM bodies.

The advance and strobe copies of stage 2 and the reset release register of
each tile (``tile_rst_q``) are placed in the same step at the end of the row
nearest the tile pin that they drive, against the tile's row halo: in the west
strip for ``u_tile0`` and ``u_tile2`` and at the west side of the logic column
for ``u_tile1`` and ``u_tile3``. They are placed after the scan swap, which
rebuilds every flop and would drop a fence or region set before it. The BIST
fences are set in the same step for the same reason. The east copies of
valid and ramp start are left to the placer.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Position
   * - West
     - ``cap_in[79:0]``, ``adc_*``, ``cap_in[159:80]``
     - along the tile block, the sample within 60 um of the horizontal
       channel, south to north, the capture bus only at the heights of the
       SRAM bodies
   * - East
     - ``cap_out[79:0]``, ``dac_*``, ``cap_out[159:80]``
     - at the heights of the matching west ports
   * - North
     - ``ring_in_*``, ``clk_ring``, ``rst_ring_n``, ``ring_out_*``
     - ending at the SRAM column halo, over the logic column and the east
       end of ``u_tile1``
   * - South
     - scan chains of ``u_tile0`` and ``u_tile2``
     - below the west end of the tile block
   * - South
     - ``scan_en``, ``clk_core``, ``scan_mode``
     - below the vertical channel
   * - South
     - scan chains of ``u_tile1``, ``u_tile3`` and the top
     - below ``u_tile3``, ending 300 um west of the SRAM column halo
   * - South
     - ``rst_core_n``, ``bist_rdata``
     - the last 300 um before the SRAM column halo, below ``u_tile3`` and
       the logic column, with ``rst_core_n`` between the first two
       ``bist_rdata`` pins
   * - South
     - BIST inputs
     - below the east strip

Horizontal-edge pins use Metal3, and vertical-edge pins use Metal4. No pin
stands below or above the SRAM column, which stands 4.81 um clear of the
core's north and south edges and leaves little more than the core margin to
route along.
The capture-bus pins on both edges are spread over the heights at which SRAM
bodies stand, so that each bit crosses the SRAM column on Metal5 above a
macro and none passes through a pair strip (run top-02).

Utilization
-----------

The macros set the die, so the top's own logic fills only part of the area
that the tiles, the SRAMs and their halos leave free. The planned 62% of that
area is not met. The die is set by the width of the regions that carry the
pairs' vertical routing, and the top's cells come to about a quarter of the
free area. The floorplan script counts the synthesized cells with scan flops
over the core less the tile block and the SRAM column with its halos. The
floorplan check (``make check-utilization``) counts the placed cells over
the core less each tile and each SRAM with its halos, so the channels count
as free there. The design is not padded to reach the target. The 62% is applied
instead as the placement density, the density at which the top logic packs
where its pins pull it.

Spare cells are no logic, so the floorplan check judges the target without
them and gives the figure with them beside it.

.. list-table::
   :header-rows: 1

   * - Level
     - Cells
     - Area available
     - Utilization
     - Source
   * - Tile
     - 282,930 um2
     - 418,310 um2 of tile core
     - 67.6%
     - measured (tile-03, floorplan)
   * - Top, synthesized with scan flops
     - 127,041 um2
     - 488,266 um2 free of macros and halos
     - 26.0%
     - measured (top-10, floorplan)
   * - Tile, placed, without and with spares
     - 291,625 and 307,200 um2
     - 418,310 um2 of tile core
     - 69.7% and 73.4%
     - measured (eco-01-base, placement)
   * - Top, placed, without and with spares
     - 161,650 and 187,698 um2
     - 560,768 um2 free of tiles, SRAMs and halos
     - 28.8% and 33.5%
     - measured (eco-01-base, placement)

Spare cells
-----------

The specification fixes the spare module's mix and the rule that places the
modules (Spare cells and ECOs). The placement script creates them after the
first global placement and the scan stitching, so that no spare flop joins a
chain, and before the repairs and the legalization, which settle them among
the logic. The standard-cell area is sampled every 10 um along every third
row, outside macros and placement blockages. The channels between the tiles
carry soft blockages, so they hold no spares. Each module's cells stand side
by side in rows of about 25 um around its site.

.. list-table::
   :header-rows: 1

   * - Level
     - Modules (on the lattice)
     - Cells
     - Area
     - Farthest point from a module
     - Fewest modules within 100 um (median)
   * - Tile
     - 58 (39)
     - 1,450
     - 15,575 um2
     - 68.8 um
     - 2 (3)
   * - Top
     - 97 (43)
     - 2,425
     - 26,048 um2
     - 69.0 um
     - 2 (3)

The top's lattice points miss most of its narrow regions (the west strip of
58 um, the logic column of 127 um, the east strip of 72 um and the pair
strips of 45 um), so more than half of its modules are added by the second
part of the rule. The spare flops hang on the clock net that clocks most
scan flops: the root-gated clock of the tile and the ``clk_core`` port net of
the top.

Outline attempts
----------------

The first floorplan (runs top-01 to top-05) stacked the pairs with 20 um
halos and 16-row strips. Its column of 1412.16 um set the die height, and
the 2:1 aspect doubled it into a width of 2903.04 um, with a logic column of
379 um that was about a tenth full. Each attempt below starts from the
derivation above with one change of kind, and is judged at global route
(run records ``top-06`` to ``top-10``). Overflow is the global router's
count of tracks over the adjusted capacity, first route and after the
repairs. Setup and hold are the flow's own at global route.

.. list-table::
   :header-rows: 1

   * - Run
     - Arrangement
     - Die
     - Top cells over free area
     - Overflow
     - Setup, hold (ns)
   * - top-05
     - first column, 20 um halos, 16-row strips, fed from the west
     - 4.214 mm2
     - 9.8%
     - 0
     - +0.227, +0.066 (sign-off)
   * - top-06
     - halos sized per side, strips fill the column, BIST return path
       fenced in the logic column, first tile outline
     - 3.441 mm2
     - 18.7%
     - 432
     - +0.140, +0.096
   * - top-07
     - BIST port in a 130 um east strip, logic column 85 um, first tile
       outline
     - 3.480 mm2
     - 17.7%
     - 202, 258
     - -0.597, +0.090
   * - top-08
     - as top-07 beside the taller tile, east strip 150 um, logic column
       100 um
     - 3.342 mm2
     - 22.0%
     - 310
     - +0.056, +0.100
   * - top-09
     - taller tile, BIST writes from the east strip, BIST return path and
       functional nets to the logic column, 5% track reserve on Metal3 and
       Metal5
     - 3.342 mm2
     - 22.0%
     - 65, 77
     - +0.173, +0.100
   * - top-10 (adopted)
     - as top-09 with margins of 7.56 and 9.6 um, logic column 130 um, east
       strip 70 um, 20% and 10% track reserve on Metal2 and Metal4
     - 3.168 mm2
     - 26.0%
     - 147, 106
     - +0.136, +0.100

Run top-10 has the smallest die of these attempts, and it routes with no
router or antenna violation. Its global route left 106 tracks over the
adjusted capacity after repair, beside the west mouths, and every one of
those edges still had free tracks. It meets the outline goal of
3,170,000 um2 with 1,600 um2 to spare. Run top-09 routed at 3.342 mm2, and
the width that top-10 takes from it comes from the margins (19 um), the
logic column (18 um) and the east strip (31 um), which the vertical buses
then fill more densely (``make mouths-top``). Two arrangements were derived
and not run: SRAMs in R90 stand 784.48 um high, so only one fits the height
and eight side by side take 950 um of width, and two columns of pairs need
1569 um of width.

Metal5 over the tiles
---------------------

About 380 nets cross the tile block east-west (design review, DR-10): the
capture bus, the sample and strobe copies for the far tiles, two load buses
and two tile outputs. The top routes them on Metal5 over the tiles. Across a
tile's height of 608.58 um there are 1449 Metal5 tracks at 0.42 um, and 1064
of them cross the whole tile clear of the tile's own Metal5 shapes (its
straps at a 90.72 um pitch and the landing pads of its TopMetal1 stacks), as
counted from the abstract by the floorplan script (an estimate, since the
abstract is all that the count sees). The two tile rows give 2128 such
tracks, against about 380 nets.

Power grid
----------

Both levels build their grid from Metal1 rails, horizontal Metal5 straps and
vertical TopMetal1 straps, and the top's supply pins are its TopMetal1
straps. TopMetal2 is not used.

.. list-table::
   :header-rows: 1

   * - Layer
     - Width
     - Pitch
     - Placement
   * - Metal1 rails
     - 0.44 um
     - row height
     - along the rows
   * - Metal5 straps
     - 1.2 um
     - 90.72 um per net
     - midway between two rails
   * - TopMetal1 straps
     - 2.2 um
     - 72.96 um per net
     - on the tiles' own strap positions, VDD and VSS half a pitch apart
   * - SRAM Metal5 straps
     - 2.0 um
     - 27.0 um per net
     - VDD from 5.0 um above the SRAM's lower edge

The TopMetal1 straps are continuous across the die. Over each tile the top
strap lies on the tile's own strap of the same net. The power-grid tool stops
its straps short of a block's own TopMetal1, so each tile strap is joined to
the top segments beside it by a wire of its net. The pattern begins with the
strap of either net that falls first in the core, since it starts only at
its offset. Rows narrower than the strap pitch (the west strip and the
vertical channel) get one extra strap of the net that the regular pitch
misses. Metal5 straps stay narrower than 1.4 um, the width from which
Metal5's wide-metal rules apply: wider straps left rails without their stack
to TopMetal1. Over each SRAM, Metal5 straps cross the upright Metal4 pins.
The VDD straps avoid the gap between ``VDD!`` and ``VDDARRAY!`` in both R0
and MX, so that every VDD strap lands on one of the two pins.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Source
   * - TopMetal1 alignment (design review, DR-12)
     - VDD at 60.96 um and VSS at 24.48 um modulo 72.96 um from the die's
       west edge, worst miss 0.000 um over the 76 straps of the four tiles
     - measured (top-10, floorplan)
   * - Tile straps joined to the top grid
     - 76 of 76
     - measured (top-10, power grid)
   * - Connectivity of VDD and VSS
     - every shape connected
     - grid check passed at sign-off (release-1.0)
   * - Static IR drop
     - 0.145% (1.74 mV) on VDD, 0.134% on VSS, against a limit of 1.5% for
       this level, the specification's 3% split equally between the tile and
       the top
     - estimate (release-1.0, sign-off), since the tiles' power is what
       their Liberty views state

Clock tree
----------

The ``clk_core`` port on the south edge feeds the tree up the vertical
channel, and each tile clock pin hangs on a leaf of its own beside the block
centre, so the four pins see the same path. The top's registers, SRAM clock
pins and clock gates take the rest of the tree, whose leaves drive at most
eight pins, the kit's fanout limit. The tree builder counts each tile pin
with the clock latency of the tile's slow view, so that the pins come that
much before the top's registers. A step after the tree
(``flow/top/clock.tcl``) checks this balance and can put a buffer of one
size behind all four pins. In the final layout it put the pins behind
``sg13g2_buf_8``, at +0.017 ns against the top's registers by the views (run
top-10, clock tree). The root branch to the east half of the tree runs over
``u_tile3`` on Metal5, and three of its buffers stand in pair mouths
(design review, F-6). Both trees are built under the fanout limit at every
level, which gives the ``clk_ring`` tree a root level of its own.

Since release 1.1 most of the top's register groups sit behind clock gates
with their own load condition, so the top's free tree reaches 529 registers
(320 of them in the capture-monitor pipeline), 20 gates, the SRAM clock pins
and the four tile pins, and its free cells fell from 264 to 202. Each tile has
one gate at its clock pin, so the tile's whole tree stops outside advancing
cycles. That gate and the deeper tree behind it raised the tile's latency
from 0.86 to 0.93 ns to 1.11 to 1.19 ns, as the tree builder estimates it,
and the top's tree allows for that through the tile's views. The insertion
delay of the block still fell, because the top's trunk drives fewer sinks.

.. list-table::
   :header-rows: 1

   * - Figure
     - Slow
     - Fast
     - Limit
     - Source
   * - Insertion delay, all ``clk_core`` registers
     - 1.883 ns
     - 0.845 ns
     - 4.6 ns
     - measured (release-1.1, flat timing of the routed levels)
   * - Skew across the registers of the four tiles
     - 0.103 ns
     - 0.070 ns
     - 0.7 ns
     - measured (release-1.1, flat timing of the routed levels)
   * - Mean arrival at the top's registers
     - 1.613 ns
     - 0.712 ns
     -
     - measured (release-1.1, sign-off)
   * - Port registers from that mean
     - 0.165 ns
     - 0.078 ns
     - 0.5 ns
     - measured (release-1.1, sign-off)

The latest ``clk_core`` port registers of the top are still the
``bist_rdata`` registers in the BIST return fence, now behind their own gate,
0.165 ns after the mean at the slow corner. In release 1.0 they stood
0.405 ns after it.

Core reset
----------

The core reset synchronizer (``u_core_reset_sync``) releases about 300
registers of the top on their ``RESET_B`` pins through its scan-mode
multiplexer. They stand in every region: the logic column, the pair strips,
the east strip and the west strip. No flow step builds this net as a tree.
Timing-driven global placement buffers it along its route, each buffer
driving the next one and up to eight registers, and the repairs after the
clock tree and on the global routes lengthen the string where a recovery
check is short.

The length of the string follows the synchronizer's place. In release 1.0
the DAC registers were reached through 16 buffers with 1.11 ns of recovery
slack at the slow corner, and in release 1.1, with the synchronizer in the
north of the logic column, the longest string had about 37 buffers and the
worst recovery slack was +0.58 ns. The floorplan step now sets both
synchronizer flops firm at the middle of the logic column, at half the core
height, which is the middle of the loads in height and lies between the
west strip and the east strip. The string then starts from the same place
in every run. In the base of release 1.2 (``make reset-depth``) the 298
reset pins lie 4 to 14 buffers behind the multiplexer, most of them 5 to 8,
and the worst recovery slack is +2.99 ns at the slow corner (run
``eco-01-base``).

A tree built by the placement script was tried on the layout flow of commit
``e027926``, with groups of at most eight pins under ``sg13g2_buf_16`` cells
that the repairs had to leave alone. Every register was then three buffers
deep and recovery improved, but the same build lost 0.11 ns of setup slack
and 0.035 ns of hold slack elsewhere and nearly doubled the global-route
overflow, so the tree was not adopted. The trial was one build on one seed
and is not part of the flow.

Routing
-------

The top routes signals on Metal2 to Metal5. The global router holds back
20% of the tracks on Metal2, 5% on Metal3, 10% on Metal4 and 5% on Metal5.
Metal3 and Metal5 carry every net of a pair strip through its mouths, and
Metal2 and Metal4 the buses past the pairs in the logic column and the east
strip, and the top's cells are sparse.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Source
   * - Global-routing overflow against the adjusted capacity
     - 147 tracks, 106 after the repairs, every edge with free tracks
     - measured (top-10, global route)
   * - Tightest area
     - 135% of what detailed routing can fill, beside pair 2's west mouth
     - measured (top-10, global route)
   * - Router violations
     - 0
     - measured (release-1.0, sign-off)
   * - Wire length
     - 2.342 m, Metal5 1.184 m
     - measured (release-1.0, sign-off)

Layout results
--------------

Each stage is timed in four sessions, one for each mode and corner, with the
mode's own constraints (``make timing-top``). Placement has ideal clocks,
later stages propagated clocks. Up to global routing the wires are estimated,
and the routed design is timed on its extraction with the capacitance spread
of the corner. Slacks are in ns, and TNS is 0 wherever the slack is
positive.

.. list-table::
   :header-rows: 1

   * - Stage (run top-10)
     - Functional setup, slow
     - Functional hold, fast
     - Shift setup, slow
     - Shift hold, fast
   * - Placement
     - -4.139 (TNS -228.3)
     - -0.235 (TNS -21.68)
     - +4.503
     - +0.089
   * - Clock tree
     - +0.175
     - +0.092
     - +5.034
     - +0.099
   * - Global route
     - +0.131
     - +0.096
     - +5.068
     - +0.096
   * - Routed, after the repair stage
     - +0.139
     - +0.073
     - +5.052
     - +0.092
   * - Final
     - +0.101
     - +0.074
     - +4.732
     - +0.102
   * - Sign-off (release-1.0)
     - +0.095
     - +0.072
     - +4.798
     - +0.087

Functional setup at the fast corner is +2.046 ns and hold at the slow corner
+0.267 ns at sign-off. The worst functional setup path is the SRAM read of
pair 2 into its pair read register (design review, DR-9). At placement the
clocks are ideal, the wire estimates lead round the SRAMs and the repairs
have not yet run. The worst path there runs into the enable of pair 3's
bank B and misses by 4.1 ns, and it closes once the tree and its repairs are
in.

The 16-target derivative
------------------------

The derivative ``geneva16`` (specification, The 16-target configuration)
keeps the arrangement above: the 2 x 2 tile block in the west, the logic
column, the column of four SRAM pairs, the east strip, the same pin sides,
back gaps, side halos and channels, and the same grid. ``make geneva16``
applies the patch ``geneva16/rtl.patch`` to a copy of the sources, which sets
the size, the module names and the DAC range, and runs the same flow
scripts, which read the derivative's own settings (``flow/tile/geneva16.tcl``,
``flow/top/geneva16.tcl``) through the configuration name. Its first pass
(run ``geneva16-01-first-pass``) kept the 20-target mouths of 69.14 um, which
set a core of 327 rows and a die of 3,130,700 um2. The figures below are of
the adopted layout (run ``geneva16-06``, commit ``58fba64``) unless they are
marked planned.

.. list-table::
   :header-rows: 1

   * - Level
     - Synthesized cells
     - Flops
     - Cell area
     - With scan flops
   * - ``geneva16_tile``
     - 17,035
     - 1,423
     - 217,282 um2
     - 237,998 um2
   * - ``geneva16_top``, without its macros
     - 4,908
     - 1,523
     - 105,616 um2
     - 127,736 um2

Outline
-------

The derivative's limits allow a top outline of at most 2,810,000 um2 (the
tiles at 68%, the SRAMs with 20 um halos, the top's cells at 62% of the area
left, and 2% for whole rows and sites). At 2:1 with margins of 7.56 um north
and south and 9.60 um west and east, 309 rows are the most that this
allows:

    die height = 15.12 + 309 x 3.78 = 1,183.14 um,  die width = 2 x 1,183.14 = 2,366.28 um

    area = 2,365.92 x 1,183.14 um = 2,799,215 um2 on whole sites (310 rows give 2,817,600 um2)

The SRAM column must then fit 1,168.02 um. Eight SRAMs and three back gaps
take 957.44 um, which leaves 52.6 um for each mouth, against 69.14 um in the
20-target block. The mouth's tracks, not its rows, set its height, so the
pin-side halos are cut to 5 um and the strips to 11 rows:

    8 x 118.78 + 3 x 2.40 + 4 x (2 x 5.00 + 11 x 3.78) = 1,163.76 um

A mouth of 51.58 um has 122 tracks a layer on Metal3 and on Metal5. The tile
takes the height at which its block fills the 309 rows and the width that
the utilization gives:

    2 x (7.56 + 149 x 3.78) + 26.46 = 1,168.02 um

    core width = 237,998 um2 / 0.68 / 563.22 um = 621.42 um, 1,295 sites

.. list-table::
   :header-rows: 1

   * - Item
     - 20-target block
     - Derivative, first pass
     - Derivative, adopted
   * - Tile die
     - 705.60 x 608.58 um
     - 595.68 x 604.80 um
     - 631.20 x 570.78 um (360,276 um2)
   * - Tile utilization at the floorplan
     - 67.6%
     - 68.0%
     - 68.0%
   * - Top core
     - 2,497.92 x 1,243.62 um
     - 2,483.04 x 1,236.06 um
     - 2,346.72 x 1,168.02 um (309 rows)
   * - Die
     - 2,517.12 x 1,258.74 um
     - 2,502.24 x 1,251.18 um
     - 2,365.92 x 1,183.14 um, 2,799,215 um2
   * - West strip, logic column, SRAM column, east strip
     - 60.48, 129.40, 794.48, 72.60 um
     - 60.48, 336.76, 794.48, 70.20 um
     - 60.48, 126.52, 794.48, 73.08 um
   * - Pin-side halo, strip, mouth
     - 10.0 um, 13 rows, 69.14 um
     - 10.0 um, 13 rows, 69.14 um
     - 5.0 um, 11 rows, 51.58 um

The wider tiles leave the logic column 126.52 um, so its least width is
125 um for the derivative. The tile's floorplan places its 17 TopMetal1
straps symmetrically about the middle of the vertical channel (VDD offset
62.400 um, pitch 72.96 um), and the top's floorplan finds them on its grid
in all four orientations with a worst miss of 0.000 um. The outline goal of
the tile (367,500 um2) is met with 360,276 um2.

The top's cells fill 31.8% of the area that the tiles, SRAMs and halos leave
free, or 33.9% with the channels counted as free (``make check-utilization``),
against the specification's 62%. The die is still set by the SRAM column,
whose height the 2:1 rule turns into the width.

Pair mouths
-----------

Near both ends of every mouth 206 to 243 nets cross at global route, against
245 tracks on Metal3 and Metal5, and 110 to 180 along the middle. Three
changes give the narrow mouths their nets' room:

* Each BIST write repeater stands firm in one of the two rows nearest its
  strip's middle, at the x of the SRAM pins that it drives, so its output
  only crosses the strip and the trunk alone runs along it. In a block at the
  strip's east end, every BIST net passed the end twice.
* The BIST write registers and their 138 trunk buffers share one fence in
  the south 30% of the east strip, beside the BIST input pins. The trunk
  buffers are dont_touch, and each drives the repeaters of all four pairs.
* The stacks from each strip rail to the TopMetal1 straps inside the SRAM
  column (2,772 shapes) are taken out after placement, since each took about
  four of the 32 tracks of a gcell edge at its strap. The rails are fed from
  the stacks in the logic column and the east strip, 794 um apart, and the
  static drop is worst in the middle of pair 2's strip, 0.36% on VDD and
  0.54% on VSS. Taken out with the grid instead, they let the placer pack
  more logic into the strips, and overflow rose.

``make mouths-top`` gives the overflow of each mouth's ends and length at
global route. Against the adjusted capacity the adopted layout keeps 124
tracks of overflow at the first route and 261 after the repairs, most of it
at the west ends of the two middle mouths, with every edge still holding
free tracks. It routes with no router and no antenna violation.

Outline attempts of the derivative
----------------------------------

Every attempt has the die of the goal, 2,365.92 x 1,183.14 um (2.799 mm2),
and the tile of 631.20 x 570.78 um, and is judged at global route. Overflow
is against the adjusted capacity, at the first route and after the repairs.
Setup and hold are the flow's own at global route unless marked otherwise.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Overflow
     - Setup, hold (ns)
   * - ``geneva16-02``
     - pin-side halos of 5 um and strips of 11 rows
     - 144, 261
     - -0.009, +0.092
   * - ``geneva16-03``
     - BIST repeaters at their pins
     - 120, 190
     - +0.022, +0.100
   * - ``geneva16-03``
     - and the write registers with their trunks in the south of the east
       strip
     - 192, 233
     - +0.188, +0.067
   * - ``geneva16-04``
     - and the mouths' rail stacks out after placement
     - 106, 251
     - +0.197, +0.092
   * - ``geneva16-04``
     - and a whole second global route
     - 106, 109
     - +0.180, +0.043 routed (nominal), +0.071 at the spread
   * - ``geneva16-05``
     - rail stacks out, one global route, SRAM clock taps
     - 90, 188
     - -0.010, +0.091; sign-off -0.271 at the slow corner
   * - ``geneva16-06`` (adopted)
     - and the routed repair at a wire share of 0.012, trunks kept
     - 124, 261
     - -0.069, +0.101; sign-off +0.255, +0.085

The whole second route gave the least overflow, but it takes no account of
timing. With the SRAM clock taps it detoured one net to 0.348 pF and left
-2.334 ns of setup, so the adopted flow routes once. The trials of run
``geneva16-06`` (spare ties beside their cells, no cells at the strip ends,
no BIST repeater west of a strip's middle, the combiner fenced in the logic
column, a repair after a whole second route, no track reserve on Metal3 and
Metal5) each moved the overflow between the ends of the middle mouths or
left edges without a free track. Two other arrangements were derived and
not run: SRAMs in R90 stand 784.48 um high, and two columns of pairs need
1,589 um of width.

Clock tree
----------

Each pair's four SRAM clock pins (``A_CLK`` and ``A_BIST_CLK`` of both banks)
hang on one ``sg13g2_buf_8`` fed from the net at the clock input of the
pair's capture gate, or from the net one level up where that net already
has eight loads (pair 3). The SRAMs are then clocked ahead of the read
register behind the gate (run ``geneva16-05``). The worst SRAM reads at the
slow corner are now +0.466 to +0.773 ns, against +0.021 to +0.283 ns at the
first pass (``make sram-reads``), and the worst functional setup path of the
top is the combiner's saturation into ``dac_i[12]``, +0.255 ns at sign-off.
The 20-target base keeps the tree builder's own leaves.

The insertion delay of ``clk_core`` is 2.093 ns at the slow corner and
0.895 ns at the fast one (1.716 and 0.800 ns at the first pass). The latest
registers are the ``bist_rdata`` registers behind the BIST return gate,
which the tree builder hung on one leaf with the capture gates of pairs 1 to
3 and two of the taps. The skew across the tiles' registers is 0.099 and
0.085 ns.

The clock nets keep the rules that the tree builder gives them: a spacing
rule (``CTS_NDR_0``, twice the layer's spacing or more on Metal2 to Metal5)
on every trunk and branch net, and the default rule on most leaves. No
further spacing or shielding is added. In release 1.2 the ECO's new wires
gave the clock net ``clknet_3_1__f_clk_core`` 7.2 fF more (310.0 to 317.2
fF), which delayed the SRAM read of pair 0 by 0.010 ns (design review, E-5).
``make clock-coupling`` reads each clock net's coupled share of its
capacitance from the final extraction. On the first pass of the derivative
(run ``geneva16-01-first-pass``) and on the 20-target base (run
``eco-01-base``) the nets with the spacing rule were no less coupled than
those without it, 46.6% and 47.5% against 35.8% and 39.0%, so most of their
coupled capacitance lies to wires on the layers above and below, which more
spacing on the net's own layer does not remove, and the router offers no
shielding. Wider spacing would cost Metal3 and Metal5 tracks in the pair
mouths for no measured gain. An ECO near a clock trunk must instead check
the clock arrivals that it moves, as E-5 says.

Spare cells
-----------

Spare cells follow the rule of release 1.2 at both levels. The tile carries
50 modules (36 on the lattice, 1,250 cells, 13,427 um2) and the top 85
modules (32 on the lattice, 2,125 cells, 22,825 um2), and every sample has
at least two modules within 100 um. The BIST write trees (138 trunk buffers and 552 pair repeaters)
and the core reset synchronizer at the middle of the logic column are built
as in release 1.2. The tile has four chains of at most 356 flops, the top
four of at most 348 and one ring chain of 132.

The 165 MHz grade
-----------------

The grade keeps the derivative's floorplan whole: the die of
2,365.92 x 1,183.14 um, the tile outline of 631.20 x 570.78 um with the
derivative's core, the SRAM column, the mouths, the strips and the grid.
The logic column has 1.52 um above its least width, and a wider tile would
take it all, so the tile's core is held rather than sized from its cells
(design review, D-11). The grade's tile reads 68.1% at the floorplan and
70.6% placed.

Three settings differ, each for the grade alone:

* Each pair's SRAM clock tap hangs one level further up the tree than the
  derivative's, about 0.2 ns earlier, so the SRAMs run 0.49 to 0.53 ns ahead
  of the read registers at the slow corner. The worst SRAM reads are +0.236
  to +0.310 ns at 6.06 ns, and the SRAM inputs keep at least +0.225 ns of
  setup (runs ``geneva16_165-02`` and ``geneva16_165-03``).
* Each SRAM input whose placed slew is above 0.35 ns gets a buffer at the
  pin, since the pair's gate in front of it passes on the slow edges of the
  broadcast behind it. Two pins were buffered.
* Each tile input has a diode beside its pin, and the routed repair of the
  top takes the limits once more on the extracted wires.

The grade's global route ends with 627 tracks of overflow at the first
route and 431 after the repairs, against 124 and 261 for release 1.3, most
of it outside the mouths (368 and 177) and the rest at the west ends of the
three upper mouths (``make mouths-top CONFIG=geneva16_165``). Detailed
routing ends with no violation. The cause of the larger overflow was not
traced.

The 8-target derivative
-----------------------

The derivative ``geneva8`` (specification, The 8-target configuration)
builds the tile at two scatterers, and the tile shrinks to about 62% of the
16-target tile's area. The released arrangement keeps its die, because the
column of four pairs needs 1,163.76 um of core height whatever the tiles
become. The derivative therefore stands its four tiles in a row along the
north edge and its four pairs in a 2 x 2 grid in the south-east. The figures
below come from the first full pass (run ``geneva8-03-first-pass``) unless
they are marked planned, and the candidates are compared in run
``geneva8-02-floorplan``.

.. list-table::
   :header-rows: 1

   * - Level
     - Synthesized cells
     - Flops
     - Cell area
     - With scan flops
   * - ``geneva8_tile``
     - 10,580 (plan 10,700)
     - 861
     - 134,395 um2
     - 146,934 um2
   * - ``geneva8_top``, without its macros
     - 4,938 (plan 5,000)
     - 1,519
     - 
     - 127,663 um2

Outline at the targets
~~~~~~~~~~~~~~~~~~~~~~

The utilization targets give the outline that the derivative's limits will
hold. The tile at 68% needs a core of 146,934 / 0.68 = 216,079 um2, a die of
about 224,400 um2 with its margins. Eight SRAMs with 20 um halos take
8 x 824.48 x 158.78 = 1,047,287 um2, and the top's cells at 62% of the area
left free take 127,663 / 0.62 = 205,908 um2:

    4 x 224,400 + 1,047,287 + 205,908 = 2,150,800 um2, or about 2,194,000 um2 with 2% for whole rows and sites

A 2:1 die of that area is about 2,095 x 1,047 um. No column of eight SRAMs
stands in 1,047 um, so the SRAMs stand in two columns of pairs.

A pair is two SRAMs of 784.48 x 118.78 um facing each other across their
strip, with 5 um halos at the pins and the sides and a back gap of 2.40 um:

    pair = 2 x 118.78 + 2 x 5.00 + strip,  794.48 um wide

Candidates
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Candidate
     - Arrangement
     - Die (planned)
   * - ``column``, the baseline
     - the released 2 x 2 tile block in the west, the logic column, the
       column of four pairs and the east strip; tiles of 149 rows
     - 2,365.92 x 1,183.14 um, 2.799 mm2, set by the SRAM column
   * - ``row``, adopted
     - the tiles in a row along the north edge, a strip under them, a west
       region, two columns of two pairs with a gap between them, and an
       east column whose north end, east of the tiles, holds the ring node
     - 2,275.20 x 1,137.78 um, 2.589 mm2
   * - ``row-wide``
     - as ``row``, with wider tiles that fill the north edge and the ring
       node in the strip under them, its pins down the two eastern channels
     - 2,230.08 x 1,115.10 um, 2.487 mm2

In a row the die's height is the tile, the strip under the tiles and the
pair grid, and its width twice that. The tiles stand in R0 and MY in turn,
so each tile's width plus its channel must be a whole number of half strap
pitches (36.48 um), and every second tile repeats the first one's straps:

    row:       14 x 36.48 = 510.72 um,  tile 490.56 um wide,  channel 20.16 um
    row-wide:  15 x 36.48 = 547.20 um,  tile 517.44 um wide,  channel 29.76 um

The tile's rows then follow from its 68%: 121 rows (457.38 um) for the
``row`` tile and 115 rows (434.70 um) for the ``row-wide`` one. With strips
of 16 rows the pair grid is

    2 x (2 x 118.78 + 2 x 5.00 + 16 x 3.78) + 2 x 2.40 = 634.20 um

and with a strip of at least 42 um under the tiles the core of ``row`` takes
297 rows, 1,122.66 um, and the die 2,275.20 x 1,137.78 um. The row of four
tiles and three channels is 2,022.72 um wide, which leaves 213.24 um at the
north-east corner for the ring node and the east column. South of the strip
the width holds the west region (333.88 um), two pair columns (794.48 um
each), the gap between them (119.92 um) and the east column (213.24 um).

Each candidate was placed and routed globally with the same settings (run
``geneva8-02-floorplan``):

.. list-table::
   :header-rows: 1

   * - Figure
     - ``column``
     - ``row``
     - ``row-wide``
   * - Die
     - 2.799 mm2
     - 2.589 mm2
     - 2.487 mm2
   * - Setup at placement, ideal clocks (ns)
     - -0.984
     - -0.314
     - -0.132
   * - Setup after the clock tree (ns)
     - +0.613
     - +0.467
     - +0.245
   * - Setup at global route (ns)
     - +0.540
     - +0.480
     - +0.173
   * - Overflow over the adjusted capacity, first route and after repair
     - 134, 131
     - 22, 5
     - 407, 427
   * - Pair strip to the load pins of its tile
     - 1,098 to 1,971 um
     - 598 to 749 um
     - 616 to 794 um

The ``row`` candidate is adopted. It is 0.21 mm2 smaller than the baseline,
its pairs stand nearest their tiles, and it is the only candidate whose
global route leaves no more than a few tracks over the adjusted capacity,
all of them on edges with free tracks. The ``row-wide`` die is 0.10 mm2
smaller still, but its narrower east column sends the BIST trunks and the
east pairs' nets through the gap between the pair columns (167 tracks of
vertical overflow there) and its ring nets down the tile channels. The
adopted die is 18% over the outline that the targets give: the strip rows
that the mouths need (below) and the corner for the ring node each take
height that the 2:1 rule doubles into width.

Adopted floorplan
~~~~~~~~~~~~~~~~~

The floorplan follows the data flow:

.. list-table::
   :header-rows: 1

   * - Region
     - Contents
   * - Tile row, north edge
     - ``u_tile0``, ``u_tile2``, ``u_tile1``, ``u_tile3`` from west to east,
       in R0, MY, R0 and MY, with plain channels of 20.16 um
   * - Strip under the tiles, 44.40 um
     - the sample broadcast from the west pins, the advance, strobe and
       reset copies at each tile's pins, the tile outputs to the combiner,
       the load buses and the DAC word to the east pins
   * - West region, 333.88 um
     - the feeder and its port registers, the first stage of the pass-through
       bus, the sequencer and the scan pins
   * - Pair columns
     - pairs 0 (north) and 2 under the western tiles, 1 and 3 under the
       eastern ones, each with its pair read register and the BIST
       repeaters in its strip
   * - Gap between the pair columns, 119.92 um
     - the BIST return path in a fence over the grid's lower half, the core
       clock and its controls and the BIST read data at the south pins
   * - East column, 213.24 um
     - the combiner, the DAC registers and the second stage of the
       pass-through bus, the BIST write registers and trunks in a fence at
       the BIST input pins, and at its north end the ring node under the
       ring pins

The order of the tiles puts the two tiles that stage 10 of the combiner
adds side by side (0 with 2, 1 with 3), and the tiles that take the feeder's
west copies in the west, so the RTL keeps its pairing. The load path keeps
the specification's registers and adds none: the pair read register in its
strip and the tile load register in the tile, so the load still completes
on advancing edge 6. The pass-through bus crosses the pair grid on Metal5
over the SRAM bodies, with its pins at least 6 um inside each body's height
and its two stages at the west and east lanes, as in the released block.

The tile keeps 68% at the size that the row gives it: 490.56 x 457.38 um,
67.9% at the floorplan. Its signal pins stand on its south edge on Metal4 at
a pitch of 1.92 um, 2 um deep, and its clock pin near the east end of that
edge, so that the clock pins of each two neighbours meet at their channel,
1,021.5 um apart. Its 13 TopMetal1 straps are symmetric about the middle of
the channel (VDD offset 62.880 um), and the top's floorplan finds all 52 on
its grid with a worst miss of 0.000 um.

Pair mouths
~~~~~~~~~~~

Each pair's nets leave its strip at the two mouths: the table words and the
SRAM controls from the sequencer, the 138 BIST trunks, the load bus to its
tile and the read data to the BIST return. The first route of strips of 11
rows left 275 tracks of overflow, most of it at the mouths that face the gap
and the east column. Two changes cleared them:

* The BIST fences begin two buffer lanes above the south edge. Over the
  pins, the fences had pushed the port buffers of the BIST read data into
  the strip of pair 2, whose mouth then carried 237 nets east.
* The strips take 16 rows, which gives each mouth 70.48 um and 167 tracks
  a layer on Metal3 and Metal5. At 14 rows 54 tracks were still over.

``make mouths-top CONFIG=geneva8`` gives, after the repairs, no more than one
track over at any mouth, and ``flow/checks/congestion_regions.tcl`` 5 tracks
over the adjusted capacity in the whole top, every edge still with free
tracks. The mouth stacks from the strip rails to TopMetal1 are taken out only
within each pair's own width, so the rails are fed from the stacks in the
west region, the gap and the east column, at most 794 um apart.

Clock tree and spare cells
~~~~~~~~~~~~~~~~~~~~~~~~~~

The tree builds as in the 16-target derivative: each pair's SRAM clocks hang
on one buffer fed from its capture gate's clock input, and each tile clock
pin has a ``sg13g2_buf_4`` of its own. The clock port stands under the gap
between the pair columns, which leads north to the strip between the two
meeting points. The spare cells follow the rule of release 1.2 (35 modules
in the tile, 143 in the top, at least two within 100 um of every sample),
and the core reset synchronizer stands at the middle of the strip under the
tiles. The tile's four chains hold at most 216 flops, the top's four at most
347 and its ring chain 133.

The layouts with the clocked table reset
----------------------------------------

With the clocked table reset (specification, Reset) every top is laid out
again with its release's floorplan, die, pins and TopMetal1 straps, and the
tiles keep their released layouts. The synchronizer's clocked copy leaves
it through four scan muxes (``g_copy[0]`` to ``g_copy[3]``), kit cells that
synthesis keeps, one for each of the feeder, the BIST port, the core port and
the sequencer. Each is placed by its unit and drives the data inputs of its
registers as an ordinary net, which placement buffers and timing closes. The
two assertion flops are not fixed, and the placer puts them near their
loads. Three changes to the layout steps came from the first runs with the
clocked reset (run ``reset-01-sram-pins``):

* The 20-target tops put an antenna diode outside each tile's edge beside
  every signal input, since the tile of releases 1.0 to 1.2 has none, and a
  net that the router leaves shorted is routed again from new global routes.
* The 20-target tops hang each pair's SRAM clocks on a buffer fed from its
  capture gate's clock, as the 16-target tops do.
* The grade's routed repair gives a clock buffer whose edge is slower than
  0.4 ns the next stronger size.
