Top run 09: BIST writes from the east, reads to the west (adopted)
=================================================================

Runs top-07 and top-08 fed the pair strips from both ends, but with the
whole BIST port in the east strip the read bits of all four pairs came out
of the east mouths beside the write buses, and pair 3's east mouth carried
244 nets of its own. This run splits the BIST port. The wide port registers
(write data, mask, address and the SRAM enables) stay in a fence over the
east strip, now 100 um wide, and the return path (the 4:1 multiplexer of the
pair read registers, the ``bist_rdata`` registers and their select
registers) goes to a fence over the south half of the logic column, widened
to 150 um, where the ``bist_rdata`` pins stand. Metal3 and Metal5 keep 95% of
their tracks in the global router, since the top's cells are sparse and the
mouths reach few pins on those layers. The tile is the taller one of run
tile-03 (``make top``, the default settings).

Global route, first layout::

   floorplan: die 2585.28 x 1292.76 um (3.342 mm2, aspect 2.000), core 2546.88 x 1254.96 um
   floorplan: west strip 60.48 um, logic column 147.64 um, SRAM column 794.48 um, east strip 103.32 um, pair strip 52.92 um
   [INFO GRT-9010] 8 gcell edges exceed the adjusted capacity by 9 tracks; all have free tracks.
   [INFO GRT-9010] 20 gcell edges exceed the adjusted capacity by 20 tracks; all have free tracks.
   7_groute: cells 9742, setup wns 0.178 tns 0.000, hold wns 0.101 tns 0.000

The overflow that remained, against the adjusted capacity, lay at the west
mouths of pairs 2 and 3, and every one of those edges still had free tracks.
Moving 20 um from the east strip to the logic column did not remove it (25
and 59 tracks, die 3.362 mm2), so the layout went on to detailed routing,
which ended with no violation and no antenna violation.

The first sign-off of this layout failed on one capacitance limit (302 fF
against 300 at the slow corner, a load-word net of 1145 um) and the
floorplan review (design review, section Floorplan review) found port
buffers in pair 3's strip, capture bits routed through mouths and the BIST
return-select registers in the wrong fence. After those fixes the next
sign-off failed setup by 0.059 ns into pair 3's SRAM enable and a slew limit
of 0.38 ns at an SRAM data pin at the fast corner, while the flow's own
timing read +0.235 ns. The cause was the via resistance: the platform's RC
script sets every cut to a tenth of the technology LEF's resistance, the
databases kept that value, and the flow extracted the load-word net at
649 ohm where the sign-off, which sets the LEF's values, read 1831 ohm. The
flow now sets the LEF's resistance per cut after that script, at both
levels, and the BIST enable registers, which feed the sequencer, are no
longer fenced in the east strip.

.. list-table::
   :header-rows: 1

   * - Figure
     - top-08
     - top-09, first layout
     - top-09, adopted
   * - Die
     - 3.342 mm2
     - 3.342 mm2
     - 3.342 mm2
   * - Overflow, first route and after repair
     - 310
     - 9, 20
     - 65, 77
   * - Setup, hold at global route (ns)
     - +0.056, +0.100
     - +0.178, +0.101
     - +0.173, +0.100
   * - Nets leaving only by the west end, by strip (south to north)
     - 52, 189, 130, 92
     - 211, 130, 148, 168
     - 102, 131, 180, 164
   * - Nets leaving only by the east end
     - 244, 181, 152, 66
     - 172, 88, 71, 50
     - 173, 100, 83, 58
   * - Router violations
     - not routed
     - 0
     - 0

The adopted layout's overflow after repair (77 tracks over the adjusted
capacity, all with free tracks, the tightest area at 130% beside pair 1's
west mouth) is higher than the first layout's, since the via resistance
changed the repairs, and it was taken to detailed routing on the same
grounds. The sign-off verdicts of the adopted layout are in the release
record.
