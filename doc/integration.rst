Integration notes
=================

Geneva-RTS is delivered as one hard block, ``geneva_top``, that contains its
four tiles and eight SRAMs. The chip places it once. ``make handoff`` collects
the views of both levels in ``build/handoff/``.

Views
-----

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Note
   * - Layout
     - ``geneva_top/final.gds``
     - tiles and SRAMs merged, standard cells from the PDK
   * - Abstract
     - ``geneva_top/geneva_top.lef``
     - real shapes on Metal5 and TopMetal1, other layers merged, antenna
       figures of every signal pin
   * - Timing
     - ``geneva_top/geneva_top_slow.lib``, ``_typical.lib``, ``_fast.lib``
     - one corner per file, each written in a session of its own
   * - Netlist
     - ``geneva_top/final.v``
     - with the tile as a module of its own, ``geneva_tile/final.v``
   * - Parasitics
     - ``geneva_top/final.spef``
     - nominal RC, one file per level
   * - Constraints
     - ``geneva_top/geneva_top.func.sdc``, ``.shift.sdc``
     - one file per mode
   * - Pin order
     - ``geneva_top/geneva_top.pins``
     - edge, position and layer of every signal pin, written from the
       final layout

The tile's own views are beside them in ``geneva_tile/`` for a flat
analysis of the chip.

Clocks and resets
-----------------

``clk_core`` enters at the middle of the south edge and ``clk_ring`` on the
north edge. Both are driven like ``sg13g2_buf_8``. The block's clock trees
start at these pins, so the chip balances its own tree against the latency
that the timing views give. The ``clk_core`` insertion delay is within the
specification's 4.6 ns at every corner, and the tile registers are balanced
against the top's own registers.

``rst_core_n`` and ``rst_ring_n`` are asynchronous and are synchronized
inside. Each must stay low for at least 160 ns with both clocks running.
In shift mode, with ``scan_mode`` high, they reach the registers directly and
must be held inactive while the tester shifts.

Power
-----

The block has one supply, ``VDD`` and ``VSS``, with its pins on vertical
TopMetal1 straps. The chip feeds them from TopMetal2, which the block never
uses. The block's own static IR drop is at most 1.5% of the supply, half of
the 3% budget for the rail, and the chip's grid must hold the rest.

Ports
-----

Port budgets count from the mean clock arrival at the block's registers and
apply in both modes. Inputs are assumed to be driven like ``sg13g2_buf_2``
and outputs to drive 20 fF.

.. list-table::
   :header-rows: 1

   * - Interface
     - Edge
     - Input delay (ns)
     - Output delay (ns)
   * - Sample in (``adc_*``)
     - west
     - 2.7
     -
   * - DAC out (``dac_*``)
     - east
     -
     - 3.0
   * - Capture monitor (``cap_in``, ``cap_out``)
     - west in, east out
     - 3.3
     - 3.3
   * - Ring (``ring_*``)
     - north
     - 20.0
     - 20.0
   * - BIST and scan (``bist_*``, ``scan_*``)
     - south
     - 3.5
     - 3.5

Test
----

The block has 21 scan chains of at most 425 flops. Chains 0 to 15 run
through the tiles (four each, tile ``t`` on chains ``4t`` to ``4t + 3``),
chains 16 to 19 through the top's ``clk_core`` domain and chain 20 through
its ``clk_ring`` domain. In shift mode ``scan_en`` opens every clock gate and
``scan_mode`` deselects every SRAM and bypasses the reset synchronizers. The
SRAMs are tested through the BIST port (``bist_*``), which reaches each
SRAM's own BIST pins through registers.
