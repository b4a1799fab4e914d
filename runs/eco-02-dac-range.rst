ECO run 02: the symmetric DAC range on spare cells
==================================================

Release 1.2 changes the DAC range to -8191 to 8191 as a metal-only ECO at
the top, on the base of run ``eco-01-base``. The tile is not changed. The
runs below were made in the working folder on the recorded base, whose four
files ``make check-base`` found equal to the record, with the ECO's
sign-off configuration ``signoff/geneva_top_eco.toml``. The release run
(``release-1.2``) repeats them from a clean checkout.

Where the patch goes
--------------------

The ECO must lift the code -8192 to -8191, which differ in bit 0 alone, so
the patch computes ``bit_0 = q0 | (q13 & !(q1 | ... | q12))`` from the 14
register bits. With the gates of one spare module that takes five levels.
The base's paths at the slow corner, on the sign-off's extraction, decide
the place:

.. list-table::
   :header-rows: 1

   * - Path
     - Slack in the base
     - Patch delay
     - Result
   * - Stage 11 into the DAC register (``u_combiner.dac_i[5]`` D)
     - +0.48 ns
     - about 1.1 ns
     - would fail by about 0.6 ns
   * - DAC register to the DAC ports
     - +2.62 ns of the 3.0 ns east output budget
     - about 1.1 ns
     - meets

The patch therefore stands between the register and the port buffers. The
changed RTL keeps the saturated value in the register (renamed
``dac_held_i`` and ``dac_held_q``) and lifts it at the ports, so that the
layout and the RTL have the same registers with the same next-state
functions, and the sign-off's equivalence checks can compare them register
by register.

Mapping
-------

``eco/dac_range.tcl`` gives each channel the spare module nearest the centre
of its 14 DAC registers and its bit-0 port buffer: module 47 (24.9 um away)
for I and module 53 (58.1 um) for Q. Each channel takes 14 of the module's
gates:

.. list-table::
   :header-rows: 1

   * - Cells
     - Function
   * - ``nor2_1`` 0 to 3, ``a21oi_1`` 0 and 1 (A1 = A2)
     - six pairs of bits 1 to 12 all zero
   * - ``nand2_1`` 0 to 2
     - a bit set in each group of four
   * - ``inv_1`` 0, input left on its tie-low net
     - a high input for the next gate
   * - ``o21ai_1`` 0
     - bits 1 to 8 all zero
   * - ``nand2_1`` 3
     - not (bit 13 and bits 1 to 8 zero)
   * - ``inv_1`` 1
     - not bit 0
   * - ``o21ai_1`` 1
     - ``bit_0``, into the port buffer of ``dac_X[0]``

64 nets are touched: the 28 register outputs, which gain loads, the 28 nets
of the patch, and 8 tie-low nets that lose the gates now in use. Every other
routed net of the base (11,733) is turned into special wiring for the
session, so the router treats it as fixed. The touched nets are routed on
Metal2 to Metal4, and their entries are spliced into the base DEF, whose
other lines stay as they were.

Two mappings failed before this one:

* The first took an o21ai as a NOR of two active-low terms, which inverted
  the condition. The sign-off's ``equiv`` and ``rtl`` checks reported
  ``dac_i[0]`` and ``dac_q[0]`` different from the changed RTL (design
  review, E-2).
* The second ended with the module's mux2 as the last OR. Its output pin had
  no access point once every other net was held, and detailed routing
  stopped (``DRT-0073 No access point for spare_47_mux2_1_0/X``, design
  review E-4).

Results
-------

The ECO's sign-off, in the working folder, passed every check but
``levels`` and ``record``, which wanted the tile's report of a whole run and
a recorded row (both given by the release run)::

   PASS  frozen       9 of 9 items passed, 50 s
   PASS  equiv        6 of 6 items passed, 94 s
   PASS  rtl          6 of 6 items passed, 337 s
   PASS  bench        16 of 16 items passed, 323 s
   PASS  mutants      2 of 2 items passed

.. list-table::
   :header-rows: 1

   * - Frozen figure
     - Value
   * - Cells added, removed, resized, moved
     - 0, 0, 0, 0
   * - Nets rerouted
     - 64
   * - Kept unchanged
     - base layers, pins, pin order, outline, ports, clock tree, Metal5,
       TopMetal1, TopVia1

The top's mutant check on the changed RTL caught 30 of 30 mutants and 20 of
20 in control logic. The bench run ``arith`` checked all 88 directed
samples of the new range in both channels. ``make equiv-eco`` proved the
ECO's netlist equal to the changed RTL.

``make layer-changes`` against the base GDS lists the layers that a respin
of this ECO would cut, since the new wires are on Metal2 to Metal4 and their
vias are cells of Via1 to Via3, which carry Metal1 to Metal4 enclosures::

   layers changed: Metal1.drawing Metal2.drawing Via1.drawing Via2.drawing Metal3.drawing Via3.drawing Metal4.drawing

Via4, Metal5, TopVia1 and TopMetal1, the grid layers, and every layer below
Metal1 are unchanged, and so are all pin and text layers.

.. list-table::
   :header-rows: 1

   * - Slow corner, sign-off extraction
     - Base
     - ECO
   * - ``dac_i[0]`` output slack
     - +2.62 ns
     - +1.44 ns
   * - Other DAC outputs, worst
     - +2.62 ns
     - +2.62 ns
   * - Top setup, worst
     - +0.056 ns
     - +0.046 ns
   * - Top hold, worst (fast corner)
     - +0.078 ns
     - +0.078 ns
   * - Power on the workload
     - 41.13 mW
     - 41.15 mW

The patched bit-0 path at the slow corner::

   u_combiner.dac_i[4]$_DFF_PP0_/Q (sg13g2_sdfrbpq_1)    2.175
   spare_47_nor2_1_1/Y (sg13g2_nor2_1)                    2.371
   spare_47_nand2_1_0/Y (sg13g2_nand2_1)                  2.618
   spare_47_o21ai_1_0/Y (sg13g2_o21ai_1)                  2.832
   spare_47_nand2_1_3/Y (sg13g2_nand2_1)                  2.974
   spare_47_o21ai_1_1/Y (sg13g2_o21ai_1)                  3.290
   output4463/X (sg13g2_buf_1)                            3.591
   dac_i[0] (out)                                         3.592
   1.435   slack (MET)

The top's worst setup path, the SRAM read of pair 0 into ``pair_data[61]``,
moved from +0.056 to +0.046 ns although none of its nets was touched. Its
launch clock reaches the SRAM 0.010 ns later (1.692 to 1.702 ns). The
sign-off's slow extraction of the ECO gives 284 untouched nets a higher
capacitance than the base's, the neighbours of the new wires, among them
the clock net ``clknet_3_1__f_clk_core`` on that launch path (309.2 to
316.7 fF) and ``clknet_leaf_13_clk_core`` (116.1 to 127.3 fF). The new
wires' coupling to the clock tree is therefore the likely cause. It was read
from the two extractions and not tested further.

Spares used and left
--------------------

The ECO uses 28 of the top's 1,746 spare gates, 14 in each of modules 47 and
53, and no spare flop. Modules 47 and 53 keep their xor2, mux2, buf_2, buf_4
and flop; the other 95 modules are untouched. The tile's 58 modules are
untouched.
