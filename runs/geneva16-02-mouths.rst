Run geneva16-02: the derivative's outline goal by the mouths alone
==================================================================

The derivative's limits set its top outline to at most 2,810,000 um2. At
2:1 with the present margins that allows a core of 309 rows (1,168.02 um),
where the first pass needed 327 rows for its SRAM column of 1,234.00 um.
The column is eight SRAMs of 118.78 um, three back gaps of 2.40 um and four
pair mouths, so each mouth must shrink from 69.14 um to at most 52.7 um.
This run takes the mouths down by size alone: pin-side halos of 5 um in
place of 10 um and strips of 11 rows, which gives mouths of 51.58 um with
122 tracks a layer on Metal3 and on Metal5, against 164.

The tile follows the height. At 149 rows (tile variant ``low``) its block of
two tiles and the 26.46 um channel is exactly 309 rows, and at 68% the tile
is 631.20 x 570.78 um (360,276 um2, under its goal of 367,500 um2). Its
TopMetal1 straps lie on the top's grid in all four orientations::

   floorplan: 237998 um2 of cells, core 621.60 x 563.22 um, die 631.20 x 570.78 um, utilization 68.0%
   floorplan: TopMetal1 VDD offset 62.400 um, pitch 72.96 um, 17 straps, aligned in R0 MX MY R180
   final: cells 20313, setup wns 0.264 tns 0.000, hold wns 0.052 tns 0.000

The wider tiles leave the logic column 126.52 um, so its least width is set
to 125 um for the derivative (130 um for the 20-target block, which routed at
129.40 um). The top (variant ``mouths``) then has the die of the goal::

   floorplan: die 2365.92 x 1183.14 um (2.799 mm2, aspect 2.000), core 2346.72 x 1168.02 um
   floorplan: west strip 60.48 um, logic column 126.52 um, SRAM column 794.48 um, east strip 73.08 um, pair strip 41.58 um

``make mouths-top`` now also counts the global router's overflow in each
mouth, in its first and last 100 um and along the rest, from the congestion
reports of the first route and of the route after the repairs. Mouths are
named by the height of their lower SRAM edge, so 128 um is pair 3 in the
south and 1003 um pair 0 in the north::

   mouths: first route, overflow by mouth (west end/along/east end): 128 um 2/0/31, 420 um 13/0/12, 712 um 8/5/37, 1003 um 0/0/0; outside the mouths 36, in all 144
   mouths: after repair, overflow by mouth (west end/along/east end): 128 um 16/4/47, 420 um 33/0/18, 712 um 11/1/35, 1003 um 0/0/0; outside the mouths 96, in all 261

The overflow lies at both ends of the three southern mouths. Along the east
ends it covers the block of BIST write repeaters, where every trunk net
enters the strip and every repeater output leaves it westwards, so each BIST
net passes there twice. Along the west ends it comes in steps of 36.48 um,
the pitch of the TopMetal1 straps, whose stacks down to each rail of the
strip take about four tracks of each 7.2 um gcell on Metal3 and Metal5.
Setup at global route was -0.009 ns (the combiner's saturation into
``dac_i[3]``) and hold +0.092 ns, the flow's own figures. The layout was not
routed further.

The attempts of runs ``geneva16-02`` to ``geneva16-06`` were kept as
variants of the derivative, each written as the settings that it changes,
and they rebuild as they ran at commit ``5777a6d`` with ``make
CONFIG=geneva16 TILE_VARIANT=low FLOW_VARIANT=NAME top``, each into a build
folder of its own. The layouts repeat only at the thread count of
their run: ``THREADS=8`` for all but ``pins`` and ``stacks`` (4) and
``reserve0`` (6).
