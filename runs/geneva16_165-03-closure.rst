Run geneva16_165-03: antenna diodes, SRAM input buffers and the adopted layout
===============================================================================

The first sign-off of the top (run ``geneva16_165-02``) failed on two
load-word nets over the antenna ratio at ``u_tile1`` and on one SRAM address
pin over its slew limit. Three changes went into the flow, each for the
grade alone:

* The tile places a ``sg13g2_antennanp`` beside each of its 103 signal inputs
  before global routing (``flow/tile/input_diodes.tcl``). Its abstract then
  carries the diode area on every input pin (``load_word[22]``:
  ``ANTENNADIFFAREA 2.0154``).
* The top buffers each SRAM input whose slew the placement estimates above
  0.35 ns, 60% of the pin's limit, with a ``sg13g2_buf_2`` at the pin
  (``flow/top/sram_pin_buffers.tcl``). Two pins were buffered.
* The routed repair of the top runs the design repair once more with the
  flow's margin on the extracted wires, and routes the nets that it changes
  (commit ``6ab3c9d``). The layout with the first two changes had passed
  antenna and slew, but failed one capacitance item: ``rebuffer4030``, a
  ``sg13g2_buf_1`` on a scan net of 263 fF of wire, at 300.8 fF against its
  300 fF at the slow corner's spread, which the timing repairs of the routed
  design had left. A second whole pass of that repair did not touch it.
  The added repair made it a ``sg13g2_buf_2``.

The new tile moved the top's placement. Its worst class before the tree
rose from -2.617 to -1.470 ns (the combiner's crossing, unrepaired), and
after the tree and its repair the worst class read +0.179 ns, within 5% of
the period, before routing. The adopted layout is that of commit
``6ab3c9d`` (tile DEF ``c271cb01...``, GDS ``acfa3406...``; top DEF
``439a660c...``, GDS ``171ecd30...``).

Paths by class
--------------

.. list-table::
   :header-rows: 1

   * - Class, top
     - Placed (ns)
     - After the tree (ns)
     - Routed (ns)
   * - SRAM read
     - -0.289
     - +0.284
     - +0.236
   * - SRAM address and write
     - +0.584
     - +0.636
     - +0.225
   * - combiner stage 10
     - -0.617
     - +0.236
     - +0.290
   * - combiner to ``dac_i`` and ``dac_q``
     - -1.470
     - +0.179
     - +0.161
   * - advance and strobe to the tiles
     - +0.062
     - +0.386
     - +0.296
   * - load bus to the tiles
     - +1.698
     - +1.269
     - +0.664
   * - BIST
     - +0.326
     - +0.636
     - +0.219
   * - pass-through bus
     - +0.408
     - +0.521
     - +0.645

The routed figures are the flow's own timing at the slow corner's spread
(``make path-classes-top``), which reads the top at +0.161 ns where the
sign-off reads +0.212 ns. The worst SRAM read of each pair is +0.310,
+0.283, +0.236 and +0.308 ns, with the SRAM clocks 0.49 to 0.53 ns ahead of
the read registers. The SRAM inputs keep at least +0.225 ns of setup at the
slow corner and +0.101 ns of hold at the fast one.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``geneva16_165_tile``
     - ``geneva16_165_top``
   * - Setup, slow / typical / fast, functional (ns)
     - +0.259 / +1.714 / +1.965
     - +0.212 / +1.100 / +1.560
   * - Hold, slow / typical / fast, functional (ns)
     - +0.233 / +0.120 / +0.055
     - +0.328 / +0.184 / +0.096
   * - Setup and hold, shift, slow and fast (ns)
     - +43.684, +0.055
     - +4.394, +0.096
   * - Power on the workload at 165 MHz
     - 6.78 mW
     - 42.40 mW
   * - Static IR drop, worst rail
     - 0.038%
     - 0.79% (VDD, in the strip between the banks of pair 1)
   * - Cells placed, without fill
     - 20,856
     - 11,713

In the working folder both levels passed every check of the sign-off but
the record, which needs the release run's ``--record``, and the top's
``levels`` check, which reads the tile's report. The top's drop of 0.79% on
VDD against 0.36% in release 1.3 lies at x = 1,754 um, y = 457 um; its cause
was not traced, and it is under the 1.5% allowed per level.

The project's checks of the grade (``make checks CONFIG=geneva16_165``):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Flat timing of both routed netlists
     - setup +0.263 ns, hold +0.206 ns, the strobe and advance paths to
       every tile register and clock gate included
   * - ``clk_core`` insertion, skew across the tiles
     - 1.915 and 0.821 ns; 0.101 and 0.080 ns (slow, fast)
   * - Utilization
     - tile 70.6% (74.5% with spares); top 33.9% (38.7%), pending
   * - Scan shift
     - every chain of both levels, longest 356 flops
   * - View comparison
     - every pin within its bound but the shift-mode reset arc, 0.534 ns
       optimistic against +20.27 ns of flat slack, pending
   * - Pins and straps against release 1.3's abstract
     - 731 signal pins in the same order and at the same positions, 65
       TopMetal1 straps on the same grid
