Integration notes
=================

Geneva-RTS is delivered as one hard block, ``geneva_top``, which contains
its four scatterer tiles (``geneva_tile``) and eight table SRAMs
(``RM_IHPSG13_1P_256x64_c2_bm_bist``). The chip places it once, feeds its
single supply from TopMetal2, drives its two clocks and two resets, and
connects its port interfaces on all four edges.

Every figure below names its source, either a make target or a run record
under ``runs/``. The layouts are those of release 1.1 (run
``release-1.1``, the same as run ``power-06-candidate``). The outline, the pins and the supply straps are
those of release 1.0, and the hand-off figures of both releases agree on
them, so those figures keep the source of release 1.0.

Views
-----

``make handoff`` builds the views from the final routed database of each
level into ``build/handoff/`` and writes ``MANIFEST`` there. It refuses a
work tree that differs from its commit, so the manifest names a clean git
commit that holds every input, and it gives the SHA-256 checksum of every
file, so that ``sha256sum -c MANIFEST`` checks a
copy.

.. list-table::
   :header-rows: 1

   * - View
     - File in ``geneva_top/``
     - Content
   * - Layout
     - ``geneva_top.gds``
     - standard cells, tiles and the kit's SRAM layout merged
   * - Abstract
     - ``geneva_top.lef``
     - outline, signal pins with their antenna figures, obstructions on
       Metal1 to Metal5, supply pins on TopMetal1
   * - Timing
     - ``geneva_top_slow.lib``, ``geneva_top_typical.lib``,
       ``geneva_top_fast.lib``
     - 1.08 V and 125 C, 1.20 V and 25 C, 1.32 V and -40 C
   * - Netlist
     - ``geneva_top.v``
     - tiles as instances of ``geneva_tile``, SRAMs as the kit's cell
   * - Parasitics
     - ``geneva_top_slow.spef``, ``geneva_top_typical.spef``,
       ``geneva_top_fast.spef``
     - one extraction, capacitance times 1.12, 1.0 and 0.88
   * - Constraints
     - ``geneva_top.func.sdc``, ``geneva_top.shift.sdc``
     - functional and scan shift mode
   * - Pin order
     - ``geneva_top.pins``
     - edge, order along the edge, pin, layer and position of every signal
       pin
   * - Supply straps
     - ``geneva_top.straps``
     - net, layer, position, width and pin spans of every strap
   * - Figures
     - ``geneva_top.figures``
     - outline, straps, pin groups and clock latency of the views

``geneva_tile/`` holds the same set for the tile. A flat analysis of the chip
links ``geneva_tile.v`` under each of ``u_tile0`` to ``u_tile3`` and reads
the tile's SPEF once for each instance path. The SRAM's own views are those of
the kit (``libs.ref/sg13g2_sram``). Its fast Liberty view is characterized at
-55 C, against -40 C for the standard cells.

Each timing view is written in a session of its own that loads only its
corner's libraries, so the fast view carries the fast clock-to-output. The
views are written from the functional constraints with ``scan_en`` left free,
and they hold no combinational arc and no power tables. ``make
compare-views`` checks that every file states its own corner and that every
clock-to-output arc is fastest in the fast view.

The constraint files are written back by the timer from the final database.
Each port budget is referenced to the clock pin of a named register near the
mean clock arrival, so the files can be read without the project's sign-off
scripts. ``make handoff`` times each written file again and refuses it unless
its worst slacks equal those of its source.

The flow extracts each level once, with the kit's pattern rules for OpenRCX,
which are nominal only. The slow and fast files are that extraction with the
capacitance scaled and the resistance unchanged, as the sign-off times the
block. The kit's min, nom and max rule sets give 2.2 to 2.9 times the wire
capacitance of the pattern rules on the tile (``make extraction-rules``, run
``handoff-01-views``). No timing of the block was closed on them, so no SPEF
is made from them.

Outline and placement
---------------------

.. list-table::
   :header-rows: 1

   * - Item
     - Value
     - Source
   * - Outline
     - 2517.12 x 1258.74 um, 3.168 mm2, origin at the south-west corner
     - run ``top-10-goal``
   * - Core inside the outline
     - 7.56 um at the north and south edges, 9.60 um at the west and east
       edges
     - run ``top-10-goal``
   * - Signal routing
     - Metal2 to Metal5
     - run ``top-10-goal``
   * - Supply pins
     - TopMetal1, vertical straps
     - run ``top-10-goal``
   * - Layers left to the chip
     - TopVia2 and TopMetal2
     - run ``top-10-goal``

Place the block in R0, the orientation in which it was signed off. The
abstract gives no SYMMETRY statement. The supply straps run north-south on
TopMetal1, and the kit's technology LEF gives TopMetal2 a horizontal preferred
direction, so a rotation by 90 degrees would leave the block's straps
parallel to the chip's and is not allowed. MX, MY and R180 keep the straps vertical but move each interface to
the opposite edge. None of them has been checked.

The abstract carries obstructions on Metal1 to Metal5, with the real shapes on
Metal5 and merged shapes on Metal1 to Metal4. A shape that touches a pin on
its own layer is given as part of that pin, so every TopMetal1 shape of the
block, the tiles' straps included, is a supply pin and the abstract has no
TopMetal1 obstruction. The block's GDS has no shape on TopVia2 or TopMetal2
(run ``top-10-goal``). The chip routes nothing over the block below TopMetal2.
The block needs no keep-out outside its outline, but every signal pin sits on
the outline's edge and must be reached from outside it.

The block holds no fill on any layer, and the chip fills it. The kit's global
density rules (AFil.g, GFil.g, M1.j to M5.k, TM1.c and TM1.d, TM2.c and
TM2.d) are taken over the whole chip, and its window rules (AFil.g2 and
AFil.g3, M1Fil.h to M5Fil.k) over every 800 um square of it. The block's
TopMetal2 belongs to the chip, so the block alone cannot meet TM2.c, and its
density is a matter for the chip. The kit's density rules on the released
GDS of each level give the figures below, and the column over the SRAMs was
measured on the same GDS within the eight SRAM outlines (run
``drc-02-kit-deck-1.2``).

.. list-table::
   :header-rows: 1

   * - Layer
     - Tile
     - Top, whole outline
     - Top, over the SRAMs
     - Global rule
   * - Activ
     - 38.11%
     - 34.95%
     - 36.87%
     - 35 to 55%
   * - GatPoly
     - 18.88%
     - 19.43%
     - 19.83%
     - at least 15%
   * - Metal1
     - 32.82%
     - 30.88%
     - 39.05%
     - 35 to 60%
   * - Metal2
     - 10.54%
     - 16.42%
     - 37.13%
     - 35 to 60%
   * - Metal3
     - 14.23%
     - 20.11%
     - 40.47%
     - 35 to 60%
   * - Metal4
     - 6.89%
     - 17.92%
     - 47.34%
     - 35 to 60%
   * - Metal5
     - 2.67%
     - 14.48%
     - 19.18%
     - 35 to 60%
   * - TopMetal1
     - 5.92%
     - 6.08%
     - 5.89%
     - 25 to 70%
   * - TopMetal2
     - 0.00%
     - 0.00%
     - 0.00%
     - 25 to 70%

The kit's rules ask of the fill only its spacing to the block's drawn shapes
on the same layer, 0.42 um on Metal1 to Metal5 (MFil.c) and 3.0 um on
TopMetal1 (TM1Fil.c), with the spacings of AFil.c to AFil.e, GFil.d and
GFil.e for Activ and GatPoly fill. The block's GDS and the kit's SRAM hold no
nofill, TRANS or NoMetFiller shape, and every pin shape also lies on its
drawing layer. Fill may therefore go on every layer over the whole block,
the tiles and SRAMs included, and the kit's fill script keeps the spacing
from the pins and the TopMetal1 straps without further marking. The straps
give TopMetal1 its 6%, and between most pairs of neighbouring straps 28.3 um
are left for fill.

The following are recommendations, not rules of the kit:

* Fill after the chip's routing, so that the fill keeps its spacing from the
  wires that reach the block's pins at the outline.
* Leave Metal1 to Metal4 unfilled over the SRAMs. Their own layout already
  exceeds the 35% minimum there, and the SRAM's datasheet in the kit says
  nothing of fill over the macro.
* The kit's fill script keeps Metal1 to Metal5 fill at the 0.42 um minimum
  from drawn metal. Over the tiles and the top's logic, a larger distance to
  the block's wires keeps the added wire capacitance lower, where the
  chip's fill allows it.

The block's timing was signed off without fill, and the effect of the chip's
fill on it was not estimated.

Pins
----

The west and east edges carry their pins on Metal3 and the north and south
edges on Metal4. ``geneva_top.pins`` gives every pin in order, walking the
edges anticlockwise from the south-west corner. The positions below are
along the edge, from the south end of the west and east edges and from the
west end of the north and south edges, all from the routed layout of run
``top-10-goal``.

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - Edge
     - Position (um)
   * - Sample in
     - ``adc_i``, ``adc_q``, ``adc_valid``, ``adc_ramp_start``
     - west
     - 571.20 to 687.54
   * - Capture monitor in
     - ``cap_in[159:0]``
     - west
     - 20.58 to 1238.16 in six groups, at the heights of the SRAM bodies
   * - DAC out
     - ``dac_i``, ``dac_q``, ``dac_valid``
     - east
     - 571.62 to 687.12
   * - Capture monitor out
     - ``cap_out[159:0]``
     - east
     - 20.58 to 1238.16 in six groups
   * - Ring in
     - ``ring_in_valid``, ``ring_in_data``
     - north
     - 1222.56 to 1418.40
   * - Ring clock and reset
     - ``clk_ring``, ``rst_ring_n``
     - north
     - 1425.60, 1435.68
   * - Ring out
     - ``ring_out_valid``, ``ring_out_data``
     - north
     - 1442.40 to 1638.24
   * - Scan, tiles 0 and 2
     - ``scan_in`` and ``scan_out`` of chains 0 to 3 and 8 to 11
     - south
     - 76.32 to 264.00
   * - Core clock and scan control
     - ``scan_en``, ``clk_core``, ``scan_mode``
     - south
     - 783.84, 790.56, 797.28
   * - Scan, tiles 1 and 3 and the top
     - ``scan_in`` and ``scan_out`` of chains 4 to 7 and 12 to 20
     - south
     - 1144.32 to 1336.80
   * - Core reset
     - ``rst_core_n``
     - south
     - 1345.44, between ``bist_rdata[0]`` and ``bist_rdata[1]``
   * - BIST read data
     - ``bist_rdata``
     - south
     - 1342.56 to 1638.24
   * - BIST inputs
     - ``bist_en``, ``bist_select``, ``bist_address``, ``bist_write``,
       ``bist_read``, ``bist_wdata``, ``bist_mask``
     - south
     - 2435.04 to 2502.72

The ring pins stand over the east end of ``u_tile1`` and the logic column,
and ``bist_rdata`` under ``u_tile3`` and the logic column. The BIST inputs
stand under the east strip, below the registers that drive the SRAMs' BIST
pins. No pin stands on the north or south edge over the SRAM column.

Power
-----

The block has one supply, ``VDD`` and ``VSS``. Its pins are vertical
TopMetal1 straps, 2.2 um wide, with one strap of each net every 72.96 um.
Positions are strap centres from the west edge of the outline.

.. list-table::
   :header-rows: 1

   * - Net
     - Straps
     - Positions (um)
     - Source
   * - ``VDD``
     - 34
     - 60.96 + n x 72.96 for n = 0 to 33 (60.96 to 2468.64)
     - run ``top-10-goal``
   * - ``VSS``
     - 36
     - 24.48 + n x 72.96 for n = 0 to 34 (24.48 to 2505.12), and 783.68
     - run ``top-10-goal``

The 38 straps that cross the tile block, ``VSS`` from 97.44 to 1483.68 um
and ``VDD`` from 133.92 to 1447.20 um, are pins from y = 7.56 to 1251.18 um,
the height of the tile block, and stop 7.56 um short of the north and south
edges. Over the tiles they are the tiles' own straps, which the top joins
across the horizontal channel. The ``VSS`` strap at 783.68 um, in the
vertical channel, is a pin from y = 6.93 to 620.55 um and from 634.41 to
1251.40 um. Every other strap, the ``VDD`` strap at 790.56 um between the
tile columns included, is a pin over the full height. ``geneva_top.straps``
lists the pin spans of every strap.

The chip's TopMetal2 straps run east-west and join the block's straps by
TopVia2 wherever they cross a pin span. Within 7.56 um of the north and south
edges a TopMetal2 strap therefore meets only the straps west and east of the
tile block and the ``VDD`` strap at 790.56 um. A TopVia2 is 0.9 um square
(TV2.a) and needs 0.5 um of TopMetal1 around it (TV2.c), so each 2.2 um strap
takes one column of vias. The chip's own TopMetal2 straps must keep the kit's
layout rules of section 5.25, at least 2.0 um wide (TM2.a) and 2.0 um apart
(TM2.b), and 5.0 um apart where one of two lines is wider than 5.0 um over a
parallel run of more than 50 um (TM2.bR). The block uses no TopMetal2, so the
chip's straps and fill provide the TopMetal2 density over it (TM2.c, TM2.d).

The specification allows a static IR drop of 3% of the supply on the rail,
of which 1.5% is given to each level of the block. The sign-off analysis
holds every TopMetal1 pin shape at the supply, at the typical corner
(1.2 V), with the power of the workload.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Share of the limit
     - Source
   * - Static drop inside a tile
     - 0.032% (0.39 mV)
     - 2.2% of the tile's 1.5%
     - run ``release-1.1``
   * - Static drop of the top, with each tile as a load at its pins
     - 0.142% (1.70 mV)
     - 9.5% of the top's 1.5%
     - run ``release-1.1``
   * - Static drop of the block, both added
     - 0.174% (2.09 mV)
     - 5.8% of the 3% for the rail
     - run ``release-1.1``
   * - Power at the typical corner
     - 40.2 mW, of which 6.72 mW in each tile (48.3 and 7.64 mW in release
       1.0)
     - at most 43.4 mW, the goal of release 1.1
     - run ``release-1.1``

The chip's grid must keep its own drop to the block's pin shapes within the
rest of the budget, 2.83% of the supply, and must connect every pin shape for
the block's figure to hold.

Clocks
------

``clk_core`` runs at 150 MHz and ``clk_ring`` at 25 MHz in the functional
mode, both at 20 MHz in shift mode, and the two are asynchronous. Every
crossing between them lies inside the block. The clock trees start at the
block's clock pins. The chip's tree balances against the latency that the
timing views give, and the port budgets count from the mean clock arrival at
the block's registers. A chip register that exchanges data with the block
therefore meets the budgets when its clock edge comes later than the edge at
the block's clock pin by that mean arrival.

.. list-table::
   :header-rows: 1

   * - Figure (ns)
     - Slow
     - Typical
     - Fast
     - Source
   * - ``clk_core`` latency in the views, least to most, at a 0.1 ns
       transition
     - 1.412 to 1.748
     - 0.903 to 1.127
     - 0.609 to 0.805
     - run ``release-1.1``
   * - ``clk_core`` mean arrival at the registers
     - 1.613
     - 1.039
     - 0.712
     - run ``release-1.1``
   * - ``clk_core`` port registers, largest distance from the mean
     - 0.165
     - 0.093
     - 0.078
     - run ``release-1.1``
   * - ``clk_core`` insertion delay, latest register
     - 1.883
     -
     - 0.845
     - ``make check-clock-tree``, run ``release-1.1``
   * - ``clk_core`` skew across the registers of all four tiles
     - 0.103
     -
     - 0.070
     - ``make check-clock-tree``, run ``release-1.1``
   * - ``clk_ring`` latency in the views, at a 0.1 ns transition
     - 0.543 to 0.572
     - 0.344 to 0.367
     - 0.228 to 0.253
     - run ``release-1.1``
   * - ``clk_ring`` mean arrival at the registers
     - 0.556
     - 0.348
     - 0.231
     - run ``release-1.1``
   * - ``clk_ring`` port registers, largest distance from the mean
     - 0.012
     - 0.013
     - 0.015
     - run ``release-1.1``

The specification limits the ``clk_core`` insertion delay to 4.6 ns and the
skew across the tile registers to 0.7 ns. The sign-off holds the clock
transition at the registers to 150 ps at the typical corner, and the block
reaches 73 ps. The ``bist_rdata`` registers, behind their own clock gate,
are the ``clk_core`` port registers farthest from the mean at the slow
corner. The ``clk_ring`` tree is deeper than in release 1.0, because the
ring node's held command and status now sit behind gates. The
flat figures come from both routed netlists with their parasitics, so they
include the tiles, which the views represent by their own latency. The
constraints that go with these figures:

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Period, functional
     - Period, shift
     - Uncertainty, setup and hold
     - Driver assumed
   * - ``clk_core``
     - south edge
     - 6.667 ns
     - 50 ns
     - 0.2 ns, 0.05 ns
     - ``sg13g2_buf_8``
   * - ``clk_ring``
     - north edge
     - 40 ns
     - 50 ns
     - 1.2 ns, 0.05 ns
     - ``sg13g2_buf_8``

Port budgets
------------

Budgets count from the mean clock arrival at the block's registers and are
the same in both modes. The maximum is the latest arrival that the block
accepts at an input, or the time that an output leaves for the chip, and the
minimum is the earliest. Inputs are assumed to be driven like
``sg13g2_buf_2`` and every output to drive 20 fF.

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - Clock
     - Input, max and min (ns)
     - Output, max and min (ns)
   * - Sample in
     - ``adc_*``
     - ``clk_core``
     - 2.7, 0.0
     -
   * - DAC out
     - ``dac_*``
     - ``clk_core``
     -
     - 3.0, 0.0
   * - Capture monitor
     - ``cap_in``, ``cap_out``
     - ``clk_core``
     - 3.3, 0.0
     - 3.3, 0.0
   * - Ring
     - ``ring_in_*``, ``ring_out_*``
     - ``clk_ring``
     - 20.0, 0.0
     - 20.0, 0.0
   * - BIST
     - ``bist_*``
     - ``clk_core``
     - 3.5, 0.0
     - 3.5, 0.0
   * - Scan, chains 0 to 19, and scan control
     - ``scan_in[19:0]``, ``scan_out[19:0]``, ``scan_en``, ``scan_mode``
     - ``clk_core``
     - 3.5, 0.0
     - 3.5, 0.0
   * - Scan, chain 20
     - ``scan_in[20]``, ``scan_out[20]``
     - ``clk_ring``
     - 3.5, 0.0
     - 3.5, 0.0

In release 1.2 the DAC ports are driven through the gates of the range
ECO, which stand between the DAC register and the port buffers. The
sample's bits 13 to 1 still go straight from the register to their buffers,
while bit 0 passes five spare gates. In the signed-off layout ``dac_i[0]``
and ``dac_q[0]`` keep 1.4 ns of their output budget at the slow corner and
the other DAC ports 2.6 ns (run ``eco-02-dac-range``), and the views carry
the longer clock-to-output arcs. ``dac_valid`` still comes from its
register.

The reset ports are asynchronous. They are bounded to 6.667 ns in the
functional mode and to 25 ns in shift mode, in both cases without clock
latency and without a hold check. In the views they appear as setup arcs to
both clocks and have no hold arc. ``scan_mode`` is held constant in each mode
and has no arc in the views.

Resets
------

``rst_core_n`` and ``rst_ring_n`` are asserted asynchronously and released
through a two-flop synchronizer in their own domain. The tiles receive the
synchronized core reset. Each reset must be held low for at least 160 ns,
four ``clk_ring`` periods, with both clocks running. Either domain can be
reset alone and in either order, and a reset of one domain creates no command
in the other (specification, section Reset). The units that drive the table
SRAMs are cleared on the third or fourth ``clk_core`` edge after
``rst_core_n`` falls, through their registers' data inputs, so a core reset
never cuts an SRAM access and leaves the tables as they were.

.. list-table::
   :header-rows: 1

   * - Reset
     - Domain
     - Least low time
     - Ring commands accepted again
   * - ``rst_core_n``
     - ``clk_core`` and the tiles
     - 160 ns
     - from the fifth ``clk_ring`` edge after ``rst_core_n`` rises
   * - ``rst_ring_n``
     - ``clk_ring``
     - 160 ns
     - from the fifth ``clk_ring`` edge after ``rst_ring_n`` rises

At power-up both resets are held low together for 160 ns with both clocks
running and can then be released in either order. From the third
``clk_ring`` edge after ``rst_core_n`` falls, the ring node answers writes,
plays and mutes with "not accepted", and it still answers status reads and
clears. The DAC outputs stay zero until the first valid sample after the
core reset reaches the DAC register, on the ninth advancing cycle
(specification, section Output valid and fill).

In shift mode ``scan_mode`` routes both reset ports around their
synchronizers to every register, the tiles' included. The tester must hold
them inactive while it shifts, and may change them only in the half of the
50 ns shift period that the constraints leave free.

Test
----

The block has full scan with mux-D flops in 21 chains. ``scan_en`` high
shifts and opens every clock gate, and ``scan_mode`` high bypasses the reset
synchronizers and deselects every SRAM. Both clocks shift at 20 MHz, and each
chain shifts on its own clock. ``make check-scan-shift`` shifts a pattern
through every chain of the final netlists.

.. list-table::
   :header-rows: 1

   * - Chains
     - Ports
     - Clock
     - Flops in each chain
     - Source
   * - 4t to 4t + 3, for tile ``u_tile<t>``
     - ``scan_in[15:0]``, ``scan_out[15:0]``
     - ``clk_core``
     - 425, 425, 425, 424
     - ``make tile``
   * - 16 to 19, top
     - ``scan_in[19:16]``, ``scan_out[19:16]``
     - ``clk_core``
     - 349, 349, 349, 348
     - ``make top``
   * - 20, top
     - ``scan_in[20]``, ``scan_out[20]``
     - ``clk_ring``
     - 132
     - ``make top``

The SRAMs are on no chain and are tested through the BIST port, which reaches
each SRAM's own BIST pins through registers in the ``clk_core`` domain.
``bist_select`` chooses SRAM ``tile * 2 + bank`` (bank A is 0). ``bist_en`` is
registered twice, so an access starts at least two cycles after ``bist_en``
rises, and ``bist_en`` stays high for two cycles after the last access. A
write takes ``bist_address``, ``bist_wdata`` and ``bist_mask`` (1 writes the
bit) with ``bist_write``. A read sampled with ``bist_read`` at edge ``c``
reads the SRAM at ``c + 1``, and ``bist_rdata`` holds the word from edge
``c + 3`` until the next read. While ``bist_en`` is high the functional table
reads stop, every ramp boundary is an overrun and ring table writes are
refused (specification, section BIST).

What the views leave out
------------------------

* Each signal pin's antenna figures in the abstract are the router's own,
  checked against the cells on the pin's net when the views are written. The
  partial metal areas and cumulative ratios are not recomputed by that check.
* The timing views leave out path exceptions that name a ``-to`` or
  ``-through`` point. The crossings between the clocks lie wholly inside the
  block and were closed there, and the reset bounds appear as setup arcs.
* The views hold no power. The block's power is the sign-off figure above.
* The parasitics of every corner come from one nominal extraction, with the
  capacitance scaled and the resistance unchanged.
* The sign-off's DRC left out the density rules, and the tiles and SRAMs were
  checked in their own runs, not inside the top's (runs ``tile-03-tall``
  and ``top-10-goal``). The kit's whole deck, run by hand on the merged top
  of release 1.2, finds only density and the off-grid Metal1 pin shapes of
  the kit's SRAM (run ``drc-02-kit-deck-1.2``).

Some figures rest on an abstract or on a typical-only model:

* The top's sign-off times the tiles through the tile's timing views.
  ``make compare-views`` compares them with the tile alone and with flat
  timing of both routed netlists, on the layouts of run ``release-1.1``
  (run ``handoff-02-view-reference``). Against the tile alone the views
  agree within 5 ps on the signal pins, and against flat timing at the top
  within 4 ps on every signal pin of every tile, at the slow and the fast
  corner. For this comparison both timings count the top's port budgets
  from the clock's source. The constraints' own rule, the register nearest
  the mean clock arrival, picks a top register when the tiles are views, as
  in the top's flow, its sign-off and the hand-off constraints, which name
  that register; in flat timing it picks a register inside a tile, 0.065 ns
  later at the fast corner, so the flat timing check counts the top's port
  paths from a slightly different point. The reset's recovery check is
  about 423 ps pessimistic in the view at the slow corner. In shift mode
  (run ``handoff-03-shift-mode``) every signal pin agrees within 4 ps as
  well, but the paths from the top's reset ports, which that mode bounds by
  a maximum delay that ignores clock latency, read 680 ps optimistic at the
  slow corner through the view: the view's setup arc of ``rst_core_n`` has
  the tile's clock latency subtracted, and ignoring latency at the top does
  not restore it. A bound of that kind into the tile should be checked on
  the tile's netlist or allowed that margin.
* The top's IR drop takes each tile as one load at its pins with the power
  of the tile's own sign-off, and the tile's drop is added from its own run.
* The IR drop, the power and the clock transition are figures of the typical
  corner only.
* The top's own views were checked for their corner and their clock-to-output
  order, but not compared with the top's netlist.

The 16-target derivative
------------------------

The derivative ``geneva16`` is the same block built with four scatterers per
tile (specification, The 16-target configuration). It is delivered as
``geneva16_top``, which contains four tiles ``geneva16_tile`` as ``u_tile0``
to ``u_tile3`` and the same eight SRAMs, so both blocks can stand in one
library. Its ports and their widths, pin sides and layers, clocks, resets,
modes, port budgets, scan and BIST ports, and the placement and fill rules
are those of the 20-target block. The derivative is release 1.3.

``make handoff-geneva16``, the same as ``make handoff CONFIG=geneva16``,
builds the views of both levels into ``build/handoff16/`` under the
derivative's names. The set of files, the manifest and the refusal of a
work tree that differs from its commit are those of ``make handoff``. The
top's views come from the derivative top as routed, since it has no ECO
level. The constraint files of both levels are written back from those of
the 20-target block, which the derivative uses unchanged.

.. list-table::
   :header-rows: 1

   * - Item
     - 20-target block
     - Derivative
   * - Top and tile, module and macro
     - ``geneva_top``, ``geneva_tile``
     - ``geneva16_top``, ``geneva16_tile``
   * - Scatterers per tile, in all
     - 5, 20
     - 4, 16
   * - Ramps per bank, longest play length accepted
     - 51
     - 64
   * - Table address of local scatterer ``s`` in ramp ``k``
     - ``5 k + s``, 0 to 254
     - ``4 k + s``, 0 to 255
   * - Mute argument bits that are read
     - 19:0
     - 15:0, bits 19:16 ignored
   * - Status ramp index (bits 7:0) and length (bits 15:8)
     - 0 to 50, at most 51
     - 0 to 63, at most 64
   * - Table load complete, shortest ramp that never overruns
     - advancing edge 9, 11 samples
     - advancing edge 8, 10 samples
   * - DAC ports
     - through the gates of the range ECO
     - straight from the DAC register
   * - Flops in each chain, tile, top and ring
     - 425, 425, 425, 424 and 349, 349, 349, 348 and 132
     - 356, 356, 356, 355 and 348, 348, 348, 347 and 132

The derivative's combiner saturates to the symmetric range itself
(``DAC_MIN = -DAC_MAX``), so the DAC register holds the driven value and
``dac_i`` and ``dac_q`` leave it without gates, as ``dac_valid`` does. In
functional mode after a reset the ports show exactly the values of release
1.2. Before the first ``rst_core_n`` and in scan shift they show the
register's flops, which can hold -8192 (design review, D-3), so a DAC that
cannot take that code must ignore the ports at those times.

The layout figures below come from the derivative's figures files
(``geneva16_tile.figures`` and ``geneva16_top.figures``) of ``make
handoff-geneva16`` on the layouts of release 1.3 (run record
``release-1.3``). Pin positions are measured along the edge as in Pins, and
straps are given by their centres from the west edge. All supply straps are
TopMetal1, 2.2 um wide.

.. list-table::
   :header-rows: 1

   * - Item
     - Derivative
   * - Tile outline
     - 631.20 x 570.78 um, 0.3603 mm2
   * - Tile straps, pins over the whole height
     - ``VDD`` at 62.40 + n x 72.96 um, n = 0 to 7, and ``VSS`` at
       25.92 + n x 72.96 um, n = 0 to 8
   * - Top outline
     - 2365.92 x 1183.14 um, 2.7992 mm2, origin at the south-west corner
   * - Top ``VDD`` straps
     - 32, at 59.52 + n x 72.96 um for n = 0 to 31 (59.52 to 2321.28)
   * - Top ``VSS`` straps
     - 33, at 23.04 + n x 72.96 um for n = 0 to 31 (23.04 to 2284.80), and
       722.12 um
   * - Straps over the tile block, pins from y = 7.56 to 1175.58 um
     - 16 ``VDD`` from 132.48 to 1299.84 um, 18 ``VSS`` from 96.00 to
       1336.32 um
   * - ``VSS`` strap at 722.12 um, in the vertical channel
     - pins from y = 6.93 to 575.19 um and from 596.61 to 1172.43 um
   * - Other top straps, pins over the full height
     - every strap west and east of the tile block
   * - Sample in (``adc_*``), west
     - 533.40 to 649.74 um
   * - Capture monitor (``cap_in``, ``cap_out``), west and east
     - 18.06 to 1165.08 um in six groups
   * - DAC out (``dac_*``), east
     - 533.82 to 649.32 um
   * - Ring in, north
     - 1070.88 to 1266.72 um
   * - ``clk_ring``, ``rst_ring_n``, north
     - 1273.92, 1284.00 um
   * - Ring out, north
     - 1290.72 to 1486.56 um
   * - Scan, tiles 0 and 2, south
     - 76.32 to 264.00 um
   * - ``scan_en``, ``clk_core``, ``scan_mode``, south
     - 709.44, 716.16, 722.88 um
   * - Scan, tiles 1 and 3 and the top, south
     - 992.64 to 1185.12 um
   * - ``bist_rdata``, with ``rst_core_n`` after ``bist_rdata[0]``, south
     - 1190.88 to 1486.56 um, ``rst_core_n`` at 1193.76 um
   * - BIST inputs, south
     - 2283.36 to 2351.04 um
   * - ``clk_core`` latency in the views at a 0.1 ns transition
     - 1.001 to 1.948 ns slow, 0.686 to 1.256 ns typical, 0.497 to 0.855 ns
       fast
   * - ``clk_ring`` latency in the views at a 0.1 ns transition
     - 0.433 to 0.475 ns slow, 0.285 to 0.316 ns typical, 0.191 to 0.220 ns
       fast

The widest ``clk_core`` latency of the top's views belongs to the
``bist_rdata`` registers behind the BIST return gate (Top-level floorplan,
The 16-target derivative). The spare cells have the module mix, names and
placement rule of the 20-target block (specification, Spare cells and ECOs),
and every spare flop is off the chains.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``geneva16_tile``
     - ``geneva16_top``
     - Source
   * - Spare modules (on the lattice)
     - 50 (36)
     - 85 (32)
     - placement logs, run ``release-1.3``
   * - Spare cells and their area
     - 1,250, 13,427 um2
     - 2,125, 22,825 um2
     - ``make check-utilization CONFIG=geneva16``, run ``release-1.3``
   * - Power at the typical corner, on the workload
     - 6.61 mW
     - 40.54 mW, with each tile at 6.61 mW
     - sign-off, run ``release-1.3``
   * - Static IR drop, VDD and VSS
     - 0.033% and 0.028%
     - 0.36% and 0.54%, worst in the strip of pair 2
     - sign-off, run ``release-1.3``

The kit's whole DRC deck and its antenna deck on the derivative's GDS are
reported in run ``drc-03-kit-deck-geneva16``. The top has no fill, as the
20-target block, so its density items are the chip's.

``make compare-views CONFIG=geneva16`` compares the derivative tile's views
with the tile alone and with flat timing at the top, in the functional and
the shift mode, as for the 20-target tile. Through the slow view the
shift-mode bound on the reset paths reads 0.583 ns optimistic on the tile of
release 1.3, where the 20-target tile's reads 0.738 ns, so a bound of that
kind into the derivative tile needs that margin (run
``handoff-04-reset-arc``).

The 165 MHz grade
-----------------

The grade ``geneva16_165`` is the 16-target derivative closed at
``clk_core`` of 6.06 ns in functional mode (specification, The 165 MHz
grade). It is delivered as ``geneva16_top``, the derivative's module and
macro name, so it takes the derivative's place on the chip with the same
instance, ports and netlist connections. It contains four tiles
``geneva16_165_tile``, a name of their own, since they differ from release
1.3's tiles. Function, ports, pin sides, resets, modes, scan and BIST, and
the port budgets in ns at the top's boundary are those of the derivative.

``make handoff-geneva16_165`` builds the grade's views into
``build/handoff165/``, with the same set of files and manifest as
``make handoff``, the files named after the grade's levels
(``geneva16_165_tile``, ``geneva16_165_top``). The constraint files of both
levels are written back at the grade's period: ``clk_core`` at 6.06 ns in
functional mode and the bounds of the clock crossings and of the reset ports
at 6.06 ns, with shift mode as for the derivative.

The top drops into the derivative's place. ``make check-drop-in
CONFIG=geneva16_165`` compares the grade's top abstract with release 1.3's
and found its outline, 731 signal pins in the same order and at the same
positions, and 65 TopMetal1 straps on the same grid all equal (run
``release-1.4``). The figures files give the same outline, strap pitch and
offsets as in The 16-target derivative above.

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.3
     - Grade
   * - ``clk_core``, functional mode
     - 6.667 ns (150 MHz)
     - 6.06 ns (165 MHz)
   * - Tile, module and macro
     - ``geneva16_tile``
     - ``geneva16_165_tile``, the same outline of 631.20 x 570.78 um
   * - Tile input budgets inside the top, ``strobe`` and ``rst_core_n``
     - 1.5 and 2.5 ns after the mean clock at the tile
     - 0.893 and 1.893 ns
   * - Diodes at the tile's signal inputs
     - none
     - one beside each of the 103, carried in the abstract
   * - ``clk_core`` latency in the top's views at a 0.1 ns transition
     - 1.001 to 1.948 ns slow, 0.497 to 0.855 ns fast
     - 0.905 to 1.779 ns slow, 0.408 to 0.786 ns fast
   * - ``clk_ring`` latency in the top's views
     - 0.433 to 0.475 ns slow, 0.191 to 0.220 ns fast
     - 0.507 to 0.533 ns slow, 0.226 to 0.244 ns fast
   * - Power on the workload, at the typical corner
     - 40.54 mW at 150 MHz, 907 pJ per advancing cycle
     - 42.40 mW at 165 MHz, 909 pJ per advancing cycle
   * - Static IR drop of the top, worst rail
     - 0.54%
     - 0.79%
   * - Worst setup and hold of the top at sign-off
     - +0.255 ns (slow), +0.085 ns (fast)
     - +0.212 ns (slow), +0.096 ns (fast)

The grade tile's views give a ``clk_core`` latency of 1.096 to 1.186 ns
slow and 0.468 to 0.538 ns fast at a 0.1 ns transition. The timing views
are written as for the derivative, one corner a session, from constraints
without driving cells. A chip that times the grade must
load its views at 6.06 ns: the tile's views state the tile's shortest clock
period, and the top's views hold the arcs of the grade's layout. The views
of release 1.3 do not stand for the grade. Power rises with the clock at
about the same energy per advancing cycle (run ``power-08-grade``), so a
chip grid sized for release 1.3 sees 4.6% more current from the block on
the same workload.

The kit's whole DRC deck and its antenna decks on the grade's GDS are
reported in run ``drc-04-kit-deck-geneva16_165``. Through the grade tile's
slow view the shift-mode bound on the reset paths reads 0.534 ns optimistic,
as the derivative's view does (the pending list gives the figures).

The DAC clip flag
-----------------

Release 1.5 adds status bit 25, DAC clip, to both 16-target tops: it is set
when the combiner saturates a result of I or Q that enters the DAC register,
and it is sticky like bits 20 to 22 (interface description, Status word;
specification, The DAC clip flag). Releases 1.0 to 1.4 read 0 in bit 25.
The change is a metal-only ECO on spare cells of each released top, so a
chip that carries release 1.3 or 1.4 takes the flag with new metal masks
alone.

.. list-table::
   :header-rows: 1

   * - Level
     - Base
     - Period of ``clk_core``
     - Hand-off
   * - ``geneva16_top_eco``
     - release 1.3's ``geneva16_top``
     - 6.667 ns
     - ``make handoff-geneva16_top_eco``, into ``build/handoff16-eco/``
   * - ``geneva16_165_top_eco``
     - release 1.4's ``geneva16_165_top``
     - 6.06 ns
     - ``make handoff-geneva16_165_top_eco``, into ``build/handoff165-eco/``

Both ECO tops keep the module and macro name ``geneva16_top``, the die,
the pins with their order and positions, the TopMetal1 straps, and every
base cell in its place. ``make check-drop-in`` with the base's abstract as
the reference compares the pins and straps of each ECO top with its base.
The tiles are those of the release, unchanged: ``geneva16_tile`` under
release 1.3's top and ``geneva16_165_tile`` under release 1.4's, with their
views as handed off before. Each hand-off folder therefore holds the
release's tile files again beside the ECO top's.

The change uses 22 spare cells on release 1.3's top and 23 on release
1.4's, among them three spare flops: ``clip_seen`` and the held bit on
``clk_core`` and the sticky bit on ``clk_ring``. The sticky bit's flop is
moved by metal to a ``clk_ring`` leaf of the ring node, which is the one
change to a clock tree. All three flops are on scan chains of their own
clock, so the order of flops behind ``scan_in[17]``, ``scan_in[19]`` and
``scan_in[20]`` changes, and each of these chains is one flop longer. The
ECO stage writes the new order as each level's scan description, which the
project's scan shift run follows.
The timing views and parasitics of each ECO top are written from its own
routed layout, and a chip that times the flag must load them in place of
the base's. Their ``clk_core`` latency is the base's. The moved flop adds a
sink to a ``clk_ring`` leaf, so the views give ``clk_ring`` a latency of
0.435 to 0.476 ns slow on release 1.3's top (0.433 to 0.475 ns in its base)
and 0.509 to 0.613 ns on release 1.4's (0.507 to 0.533 ns), where the leaf
reaches 132.6 um to the flop.
