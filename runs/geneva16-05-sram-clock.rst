Run geneva16-05: SRAM clocks ahead of the pair read registers
=============================================================

The worst setup path of the derivative's first pass was the SRAM read of
pair 3 into ``pair_data[62]`` (design review, R-14). The SRAM's clock pin
sat on a leaf of the tree builder's own at 1.592 ns, while the read register,
behind the pair's capture gate and its subtree, was clocked at 1.408 ns, so
the read lost 0.184 ns of skew on top of the SRAM's access time of 5.467 ns.
An earlier SRAM clock takes setup time from the paths into the SRAM's
inputs and gives them hold time.

After the tree, ``flow/top/clock.tcl`` now gives each pair one
``sg13g2_buf_8`` (``sram_clock_0`` to ``sram_clock_3``, dont_touch) for the
four SRAM clock pins of its banks (``A_CLK`` and ``A_BIST_CLK``), fed from the
net at the clock input of the pair's capture gate. The SRAMs are then
clocked ahead of the read register by the gate and its subtree. Leaf buffers
that drove only SRAM pins are removed (ten in the adopted layout). Where the
gate's net already has the fanout limit's eight loads, the tap is taken one
level up the tree, as it was for pair 3.

``make sram-reads`` times the worst read of each pair on the final
extraction with the corner's spread of the wire capacitance, with the late
clock at the SRAM pin and the early one at the register, as setup takes
them. Before is the first pass (layouts of commit ``0575324``), after the
adopted layout of commit ``58fba64``:

.. list-table::
   :header-rows: 1

   * - Pair
     - Slow, before
     - Slow, after
     - Fast, before
     - Fast, after
     - SRAM and register clocks, slow, before
     - SRAM and register clocks, slow, after
   * - 0
     - +0.283
     - +0.555
     - +4.166
     - +4.302
     - 1.537, 1.486
     - 1.256, 1.533
   * - 1
     - +0.216
     - +0.546
     - +4.092
     - +4.292
     - 1.578, 1.407
     - 1.406, 1.649
   * - 2
     - +0.129
     - +0.466
     - +4.156
     - +4.260
     - 1.543, 1.446
     - 1.383, 1.669
   * - 3
     - +0.021
     - +0.773
     - +4.050
     - +4.396
     - 1.592, 1.408
     - 1.099, 1.674

Slacks and clock arrivals are in ns. The read of every pair gains 0.27 to
0.75 ns at the slow corner, and the SRAM read is no longer the top's worst
path. The same report gives the worst paths into the SRAM pins of the
adopted layout. Setup at the slow corner is at least +0.687 ns (pair 3,
``A_ADDR[6]``), and hold at the fast corner at least +0.089 ns (pair 0,
``A_DIN[14]``), so the inputs pay for the earlier clock without a miss. The 20-target base keeps the tree builder's leaves (``sram_clock_tap
leaves``), and its hashes are those of run ``eco-01-base``.

With the tap, the whole second global route of run ``geneva16-04`` detoured
the BIST bank select into pair 3's read multiplexer, 0.348 pF with a slew
of 4.4 ns, and global route read -2.334 ns of setup, so the adopted flow routes
once and repairs incrementally (variant ``sramclk`` is the whole-route
trial). The first layout so adopted (commit ``3737448``, variant ``first``
since) routed clean at +0.158 ns of setup and
+0.101 ns of hold at nominal wire capacitance, but its sign-off failed setup
at the slow corner (run ``geneva16-06``).

The trials of this run rebuild as they ran at commit ``5777a6d`` with
``make CONFIG=geneva16 TILE_VARIANT=low FLOW_VARIANT=NAME top``, at the
thread count that run ``geneva16-02`` gives for each.
