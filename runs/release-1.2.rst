Release 1.2: clean build, sign-off, hand-off and release runs
==============================================================

Commit ``4c3152b`` was cloned into an empty folder, with ``build/`` a link
to an empty folder, and built with::

   make signoff THREADS=8 SIGNOFF_FLAGS=--record

which took 23 min 24 s. It built both levels' base, found the base equal to
run record ``eco-01-base`` (``check-base: the top and tile DEF and GDS equal
the base of runs/eco-01-base.rst``), applied the ECO, signed off the tile,
the base top and the ECO top, and ran the project's own checks on the ECO
top. The recorded figures in ``runs/signoff.csv`` were committed as they
were written, in commit ``216f68d``, after two commits that change only the
tools notes and the CI's package list. The clone was then brought to that
commit, whose work tree was clean, and the views and release runs were made
there::

   make handoff THREADS=8
   signoff run signoff/geneva_tile.toml --release -j 10 --out build/signoff-run/geneva_tile-release
   signoff run signoff/geneva_top_eco.toml --release -j 12 --out build/signoff-run/geneva_top_eco-release

``make handoff`` took 29 s and rebuilt no layout. Its manifest begins
``# Geneva-RTS hand-off, work tree clean at commit 216f68d0d226736fdc11c1802634affa87d9535d``,
and its top GDS is the ECO's (SHA-256 ``a66aad01...``). The ECO's final DEF
and GDS equal those of run ``eco-02-dac-range`` in the working folder.

Verdicts
--------

The verdict lines of ``make signoff``, as printed::

   SIGNOFF PASS geneva_tile: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record
   SIGNOFF PASS geneva_top: 30 passed; not applicable: frozen, rebuilt, faults, record
   SIGNOFF PASS geneva_top_eco: 31 passed; not applicable: rebuilt, faults, record

The project's checks, as printed::

   flat-timing: PASS
   clock-tree: PASS
   utilization: OPEN, every miss is on the pending list
   floorplan-targets: OPEN, every miss is on the pending list
   scan shift: PASS, 4 chains, longest 426 flops, 64 bits each
   scan shift: PASS, 21 chains, longest 426 flops, 64 bits each
   ci-gate: PASS
   abstract-antennas: PASS, tile level
   abstract-antennas: PASS, top level
   compare-views: OPEN, every miss is on the pending list
   XCHECK PASS

The release runs' verdict lines, as printed::

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 1 s
   PASS  size         2 of 2 items passed, 3 s
   N/A   macros       the layout holds no macro
   PASS  placement    3 of 3 items passed, 5 s
   PASS  structure    6 of 6 items passed, 10 s
   PASS  grid         7 of 7 items passed, 14 s
   PASS  antenna      1 of 1 items passed, 14 s
   PASS  crossings    2 of 2 items passed, 24 s
   PASS  parasitics   3 of 3 items passed, 32 s
   PASS  corners      12 of 12 items passed, 32 s
   PASS  slack        42 of 42 items passed, 32 s
   PASS  electrical   19 of 19 items passed, 33 s
   PASS  equiv        5 of 5 items passed, 127 s
   PASS  routing      6 of 6 items passed, 134 s
   PASS  constrained  19 of 19 items passed, 153 s
   PASS  exceptions   3 of 3 items passed, 153 s
   PASS  clocks       10 of 10 items passed, 153 s
   PASS  sdc          20 of 20 items passed, 153 s
   PASS  coverage     3 of 3 items passed, 154 s
   PASS  bench        15 of 15 items passed, 154 s
   PASS  lvs          9 of 9 items passed, 163 s
   PASS  gatesim      24 of 24 items passed, 177 s
   PASS  drc          3 of 3 items passed, 183 s
   PASS  mutants      2 of 2 items passed, 184 s
   PASS  power        3 of 3 items passed, 249 s
   PASS  rtl          6 of 6 items passed, 268 s
   PASS  ir           2 of 2 items passed, 272 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS geneva_tile: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults

   PASS  lock         1 of 1 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  size         2 of 2 items passed, 1 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  structure    6 of 6 items passed, 5 s
   PASS  placement    3 of 3 items passed, 8 s
   PASS  antenna      1 of 1 items passed, 14 s
   PASS  grid         7 of 7 items passed, 22 s
   PASS  parasitics   3 of 3 items passed, 31 s
   PASS  crossings    6 of 6 items passed, 33 s
   PASS  corners      12 of 12 items passed, 33 s
   PASS  electrical   19 of 19 items passed, 34 s
   PASS  slack        45 of 45 items passed, 34 s
   PASS  frozen       9 of 9 items passed, 52 s
   PASS  clocks       16 of 16 items passed, 59 s
   PASS  constrained  19 of 19 items passed, 59 s
   PASS  exceptions   3 of 3 items passed, 72 s
   PASS  sdc          21 of 21 items passed, 72 s
   PASS  equiv        6 of 6 items passed, 95 s
   PASS  bench        16 of 16 items passed, 126 s
   PASS  macros       11 of 11 items passed, 148 s
   PASS  lvs          11 of 11 items passed, 195 s
   PASS  rtl          6 of 6 items passed, 198 s
   PASS  drc          3 of 3 items passed, 208 s
   PASS  coverage     3 of 3 items passed, 209 s
   PASS  power        4 of 4 items passed, 214 s
   PASS  gatesim      24 of 24 items passed, 216 s
   PASS  mutants      2 of 2 items passed, 240 s
   PASS  ir           2 of 2 items passed, 240 s
   PASS  routing      6 of 6 items passed, 274 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        7 of 7 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS geneva_top_eco: 32 passed; not applicable: rebuilt, faults

Both release runs noted that the kit's extra DRC rules were not run, since
the release holds over 10,000 cells, and every DRC run noted that density was
not checked.

ECO
---

The frozen check of the ECO top, against the base's final DEF:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Cells added, removed, resized and moved
     - 0, 0, 0, 0
   * - Nets rerouted
     - 64
   * - Items kept
     - base layers, pins, pin order, outline, ports, clock tree, and the
       layers Metal5, TopMetal1 and TopVia1

``make layer-changes LAYER_CHANGED=build/geneva_top_eco/final.gds`` against
the base's GDS lists the changed layers, the masks that a metal-only respin
would cut::

   layers changed: Metal1.drawing Metal2.drawing Via1.drawing Via2.drawing Metal3.drawing Via3.drawing Metal4.drawing

The ECO uses 28 spare gates, 14 in each of top modules 47 and 53, and no
spare flop. The top keeps 1,718 unused spare gates and 97 spare flops, and
each tile its 58 modules.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.2
   * - Tile setup, hold (ns)
     - +0.422, +0.037
     - +0.642, +0.043
   * - Top setup, hold (ns)
     - +0.091, +0.095
     - +0.046, +0.078
   * - Power (mW), block and tile
     - 40.15, 6.72
     - 41.15, 6.73
   * - Insertion delay, slow and fast (ns)
     - 1.883, 0.845
     - 1.877, 0.821
   * - Skew across the tiles, slow and fast (ns)
     - 0.103, 0.070
     - 0.114, 0.077
   * - DAC output slack, bit 0 and other bits, slow (ns)
     - not timed apart
     - +1.44, +2.62

The insertion delays of release 1.2 are those that the project's clock-tree
check printed in this run, on the ECO top::

   figure: clock_insertion_slow_ns = 1.877 over 8540 registers (from 1.539)
   figure: clock_insertion_fast_ns = 0.821 over 8540 registers (from 0.666)

The first version of this record gave 1.873 and 0.820 ns, which are the
base's figures of run ``eco-01-base`` (design review, R-11). The skew figures
are the same in both.

Worst paths
-----------

``make path-excerpts`` quotes every worst path. The worst slacks it gives:

.. list-table::
   :header-rows: 1

   * - Level, mode, corner, check
     - Slack (ns)
   * - geneva_tile, func, slow_1p08V_125C, setup
     - 0.6419
   * - geneva_tile, func, slow_1p08V_125C, hold
     - 0.1996
   * - geneva_tile, func, fast_1p32V_m40C, setup
     - 2.6036
   * - geneva_tile, func, fast_1p32V_m40C, hold
     - 0.0426
   * - geneva_tile, shift, slow_1p08V_125C, setup
     - 43.9749
   * - geneva_top_eco, func, slow_1p08V_125C, setup
     - 0.0465
   * - geneva_top_eco, func, slow_1p08V_125C, hold
     - 0.3078
   * - geneva_top_eco, func, fast_1p32V_m40C, setup
     - 2.0421
   * - geneva_top_eco, func, fast_1p32V_m40C, hold
     - 0.0783
   * - geneva_top_eco, shift, slow_1p08V_125C, setup
     - 5.0515

The top's worst setup path, an SRAM read of pair 0 into its pair read
register::

   Startpoint: g_pair[0].u_table_pair.g_bank[0].u_sram.u_macro
               (rising edge-triggered flip-flop clocked by clk_core)
   Endpoint: g_pair[0].u_table_pair.pair_data[61]$_DFF_P_
             (rising edge-triggered flip-flop clocked by clk_core)
   Path Group: clk_core
   Path Type: max

   Fanout       Cap      Slew     Delay      Time   Description
   -------------------------------------------------------------------------------------
                                 0.0000    0.0000   clock clk_core (rise edge)
                                 0.0000    0.0000   clock source latency
        1  120.8710    0.1121    0.0930    0.0930 ^ clk_core (in)
                                                    ... 9 lines left out
                       0.0620    0.0010    1.7018 ^ g_pair[0].u_table_pair.g_bank[0].u_sram.u_macro/A_CLK (RM_IHPSG13_1P_256x64_c2_bm_bist)
        1    8.2069    0.0718    5.4587    7.1605 ^ g_pair[0].u_table_pair.g_bank[0].u_sram.u_macro/A_DOUT[61] (RM_IHPSG13_1P_256x64_c2_bm_bist)
        1   16.3565    0.1152    0.1704    7.3309 ^ rebuffer6928/X (sg13g2_buf_1)
        1    6.2784    0.0652    0.1000    7.4309 v remap6731/Y (sg13g2_nand2_2)
        1   11.6920    0.0524    0.0681    7.4990 ^ remap6732/Y (sg13g2_inv_2)
        1   12.7846    0.0674    0.1386    7.6376 ^ _05540_/X (sg13g2_a21o_2)
                       0.0674    0.0010    7.6386 ^ g_pair[0].u_table_pair.pair_data[61]$_DFF_P_/D (sg13g2_sdfrbpq_1)
                                           7.6386   data arrival time

                                 6.6670    6.6670   clock clk_core (rise edge)
                                 0.0000    6.6670   clock source latency
        1  120.8710    0.1121    0.0842    6.7512 ^ clk_core (in)
        3  128.2776    0.0725    0.0816    6.8328 v clkbuf_0_clk_core/Y (sg13g2_inv_16)
        1   42.3370    0.0514    0.0691    6.9019 ^ clkbuf_1_0_0_clk_core/Y (sg13g2_inv_8)
        2  174.8000    0.0768    0.1325    7.0344 ^ clkbuf_2_0_0_clk_core/X (sg13g2_buf_16)
        5  262.7982    0.1194    0.1735    7.2079 ^ clkbuf_3_0__f_clk_core/X (sg13g2_buf_16)
        2   28.5444    0.1063    0.2390    7.4468 ^ clkbuf_leaf_2_clk_core/X (sg13g2_buf_2)
        1   12.5469    0.0967    0.1999    7.6468 ^ g_pair[0].u_table_pair.u_capture_gate.u_cell/GCLK (sg13g2_slgcp_1)
        1  114.3104    0.1596    0.1494    7.7962 v clkbuf_0__00723_/Y (sg13g2_inv_4)
        4  121.1524    0.0863    0.1300    7.9262 ^ clkbuf_2_0_0__00723_/Y (sg13g2_inv_16)
        3   94.0661    0.1321    0.1557    8.0819 v clkbuf_3_3__f__00723_/Y (sg13g2_inv_4)
        6   26.5314    0.0684    0.0883    8.1702 ^ clkbuf_leaf_13__00723_/Y (sg13g2_inv_4)
                       0.0684    0.0012    8.1715 ^ g_pair[0].u_table_pair.pair_data[61]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
                                -0.2000    7.9715   clock uncertainty
                                 0.0387    8.0101   clock reconvergence pessimism
                                -0.3251    7.6851   library setup time
                                           7.6851   data required time
   -------------------------------------------------------------------------------------
                                           7.6851   data required time
                                          -7.6386   data arrival time
   -------------------------------------------------------------------------------------
                                           0.0465   slack (MET)

The top's worst hold path, into an SRAM data pin at the fast corner::

   Startpoint: u_sequencer.write_data[14]$_DFF_P_
               (rising edge-triggered flip-flop clocked by clk_core)
   Endpoint: g_pair[0].u_table_pair.g_bank[1].u_sram.u_macro
             (rising edge-triggered flip-flop clocked by clk_core)
   Path Group: clk_core
   Path Type: min

   Fanout       Cap      Slew     Delay      Time   Description
   -------------------------------------------------------------------------------------
                                 0.0000    0.0000   clock clk_core (rise edge)
                                 0.0000    0.0000   clock source latency
        1  108.8636    0.0368    0.0416    0.0416 ^ clk_core (in)
                                                    ... 11 lines left out
                       0.0301    0.0007    0.6219 ^ u_sequencer.write_data[14]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
        3   62.1672    0.1669    0.2261    0.8480 ^ u_sequencer.write_data[14]$_DFF_P_/Q (sg13g2_sdfrbpq_1)
        1    3.6801    0.0222    0.0842    0.9321 ^ hold5906/X (sg13g2_buf_1)
        1    3.6338    0.0166    0.0399    0.9721 ^ hold5907/X (sg13g2_buf_1)
        1    4.3392    0.0180    0.0395    1.0115 ^ hold7678/X (sg13g2_buf_1)
        4  109.0839    0.2311    0.1534    1.1649 v rebuffer1510/Y (sg13g2_inv_1)
        1    5.1977    0.0438    0.0762    1.2412 ^ _04343_/Y (sg13g2_nor2_1)
                       0.0583    0.0001    1.2413 ^ g_pair[0].u_table_pair.g_bank[1].u_sram.u_macro/A_DIN[14] (RM_IHPSG13_1P_256x64_c2_bm_bist)
                                           1.2413   data arrival time

                                 0.0000    0.0000   clock clk_core (rise edge)
                                 0.0000    0.0000   clock source latency
        1  108.8636    0.0368    0.0459    0.0459 ^ clk_core (in)
        3  136.2030    0.0350    0.0361    0.0820 v clkbuf_0_clk_core/Y (sg13g2_inv_16)
        1   39.1398    0.0219    0.0359    0.1179 ^ clkbuf_1_0_0_clk_core/Y (sg13g2_inv_8)
        2  149.0929    0.0214    0.0611    0.1791 ^ clkbuf_2_0_0_clk_core/X (sg13g2_buf_16)
        6  296.2882    0.0494    0.1397    0.3187 ^ clkbuf_3_1__f_clk_core/X (sg13g2_buf_16)
        1   10.4433    0.0252    0.1305    0.4493 ^ clkbuf_4_3__f_clk_core/X (sg13g2_buf_2)
        3   62.7929    0.0286    0.0573    0.5065 ^ clkbuf_leaf_8_clk_core/X (sg13g2_buf_8)
        5  140.3797    0.0303    0.0723    0.5789 ^ clkbuf_6_1_0_clk_core/X (sg13g2_buf_16)
        7   95.3633    0.0407    0.0948    0.6737 ^ clkbuf_7_7__f_clk_core/X (sg13g2_buf_8)
        2    9.9476    0.0201    0.0849    0.7586 ^ clkbuf_leaf_64_clk_core/X (sg13g2_buf_4)
                       0.0268    0.0009    0.7595 ^ g_pair[0].u_table_pair.g_bank[1].u_sram.u_macro/A_CLK (RM_IHPSG13_1P_256x64_c2_bm_bist)
                                 0.0500    0.8095   clock uncertainty
                                -0.0171    0.7925   clock reconvergence pessimism
                                 0.3705    1.1630   library hold time
                                           1.1630   data required time
   -------------------------------------------------------------------------------------
                                           1.1630   data required time
                                          -1.2413   data arrival time
   -------------------------------------------------------------------------------------
                                           0.0783   slack (MET)

Not run
-------

The stricter antenna deck and the kit's whole DRC deck, which were run by
hand on the release 1.1 GDS, were not run on the release 1.2 GDS. The
sign-off's DRC ran without the kit's extra rules and without density.
