Run geneva16-03: the BIST write trees in the narrow mouths
==========================================================

Run ``geneva16-02`` left overflow at the east end of each narrow mouth, over
the block of 138 BIST write repeaters, since each trunk net entered the
strip to reach its repeater there and each repeater's output ran back west
along the strip to the pins. Two changes to the trees were tried on its
outline, each judged at global route.

Repeaters at their pins (variant ``pins``). Each repeater stands firm in one
of the two rows nearest the strip's middle at the x of the SRAM pins that it
drives (``A_BIST_DIN[i]``, ``A_BIST_BM[i]``, the address and the controls,
the same x in both banks), so its output only crosses the strip and the
trunk alone runs along it. At any cut of the strip the BIST nets that cross
are those whose pins lie west of it, as before, but none passes the east end
twice.

Registers and trunks beside the BIST pins (variant ``trunks-stacks``). The
BIST write registers had a fence over the whole east strip, and the placer
put each trunk buffer at the centroid of its four repeaters, halfway up the
strip. The nets from the registers to the trunks and from the trunks down to
pairs 2 and 3 then shared the south half of the strip, about 280 vertical
nets in 73 um. The registers and their trunk buffers now share one fence in
the south 30% of the east strip, beside the BIST input pins, so each bit
has one trunk net up the strip.

.. list-table::
   :header-rows: 1

   * - Variant
     - Overflow, first route and after repair
     - Mouths after repair (west end/along/east end)
     - Setup, hold at global route (ns)
   * - ``mouths`` (run geneva16-02)
     - 144, 261
     - 16/4/47, 33/0/18, 11/1/35, 0/0/0
     - -0.009, +0.092
   * - ``pins``
     - 120, 190
     - 0/0/0, 34/1/24, 23/4/0, 2/0/0
     - +0.022, +0.100
   * - ``trunks-stacks``
     - 192, 233
     - 2/0/31, 26/4/15, 44/2/23, 10/0/0
     - +0.188, +0.067

The repeater block's overflow at the east ends is gone. What is left lies at
both ends of the two middle mouths. The guides of the global route were
counted at 13 cuts along each mouth, by the register or cell that drives
each net through its buffers. Near both ends of every mouth 206 to 243
nets cross, against 245 tracks on Metal3 and Metal5, while the middle of
the strip has 110 to 150. At the west ends the nets are the read bits of the
pair register (``pair_data``, 64 for each pair), the sequencer's write data,
BIST trunks that reach their west-half repeaters from the logic column over
the SRAM bodies, the tie nets of spare modules (45 at the west end of two
mouths) and the nets of combiner, sequencer and BIST control cells that
the placer put into the strips.

Figures are the flow's own at global route, estimated wires. Neither layout
was routed further.

The trials of this run rebuild as they ran at commit ``5777a6d`` with
``make CONFIG=geneva16 TILE_VARIANT=low FLOW_VARIANT=NAME top``, at the
thread count that run ``geneva16-02`` gives for each.
