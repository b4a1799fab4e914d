Release 1.1: clean build, sign-off, hand-off and release runs
==============================================================

Commit ``36625d7`` was cloned into an empty folder,
with ``build/`` a link to an empty folder, and built with::

   make signoff THREADS=8 SIGNOFF_FLAGS=--record

which took 16 min 36 s. Its figures in ``runs/signoff.csv`` were committed
as they were written, in commit ``8092b63``, and nothing else changed. The
clone was then brought to that commit, whose work tree was clean, and the
views and release runs were made there::

   make handoff THREADS=8
   signoff run signoff/geneva_tile.toml --release -j 10 --out build/signoff-run/geneva_tile-release
   signoff run signoff/geneva_top.toml --release -j 12 --out build/signoff-run/geneva_top-release

``make handoff`` took 1 min 9 s and rebuilt no layout. Its manifest begins
``# Geneva-RTS hand-off, work tree clean at commit 8092b63``. The release
runs took 3.8 and 4.7 min. The final DEFs of both levels are identical to
those of run ``power-06-candidate``, built from commit ``f0c8944`` at the
same thread count, since the commits between change no input of the
layout.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - Run
     - ``geneva_tile``
     - ``geneva_top``
   * - ``make signoff``
     - SIGNOFF PASS, 28 checks passed
     - SIGNOFF PASS, 30 checks passed, the power goal included
   * - ``signoff run --release``
     - SIGNOFF PASS, 29 checks passed
     - SIGNOFF PASS, 31 checks passed

The release runs' verdict lines, as printed::

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed, 0 s
   PASS  design       14 of 14 items passed, 1 s
   PASS  size         2 of 2 items passed, 4 s
   N/A   macros       the layout holds no macro
   PASS  placement    3 of 3 items passed, 8 s
   PASS  structure    6 of 6 items passed, 15 s
   PASS  antenna      1 of 1 items passed, 18 s
   PASS  grid         7 of 7 items passed, 21 s
   PASS  crossings    2 of 2 items passed, 26 s
   PASS  parasitics   3 of 3 items passed, 37 s
   PASS  electrical   19 of 19 items passed, 37 s
   PASS  corners      12 of 12 items passed, 37 s
   PASS  slack        42 of 42 items passed, 38 s
   PASS  equiv        5 of 5 items passed, 74 s
   PASS  exceptions   3 of 3 items passed, 94 s
   PASS  constrained  19 of 19 items passed, 94 s
   PASS  clocks       10 of 10 items passed, 94 s
   PASS  sdc          20 of 20 items passed, 94 s
   PASS  bench        15 of 15 items passed, 110 s
   PASS  routing      6 of 6 items passed, 131 s
   PASS  lvs          9 of 9 items passed, 165 s
   PASS  coverage     3 of 3 items passed, 182 s
   PASS  drc          3 of 3 items passed, 191 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
           note: density was not checked
   PASS  power        3 of 3 items passed, 192 s
   PASS  gatesim      24 of 24 items passed, 203 s
   PASS  ir           2 of 2 items passed, 216 s
   PASS  rtl          6 of 6 items passed, 223 s
   PASS  mutants      2 of 2 items passed, 224 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS geneva_tile: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed, 0 s
   PASS  size         2 of 2 items passed, 1 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  structure    6 of 6 items passed, 4 s
   PASS  placement    3 of 3 items passed, 12 s
   PASS  antenna      1 of 1 items passed, 16 s
   PASS  grid         7 of 7 items passed, 25 s
   PASS  parasitics   3 of 3 items passed, 26 s
   PASS  crossings    6 of 6 items passed, 28 s
   PASS  corners      12 of 12 items passed, 29 s
   PASS  slack        45 of 45 items passed, 29 s
   PASS  electrical   19 of 19 items passed, 29 s
   PASS  clocks       16 of 16 items passed, 58 s
   PASS  constrained  19 of 19 items passed, 59 s
   PASS  exceptions   3 of 3 items passed, 59 s
   PASS  sdc          21 of 21 items passed, 59 s
   PASS  rtl          6 of 6 items passed, 77 s
   PASS  equiv        6 of 6 items passed, 77 s
   PASS  bench        16 of 16 items passed, 113 s
   PASS  coverage     3 of 3 items passed, 181 s
   PASS  macros       11 of 11 items passed, 190 s
   PASS  power        4 of 4 items passed, 202 s
   PASS  gatesim      24 of 24 items passed, 222 s
   PASS  drc          3 of 3 items passed, 228 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
           note: density was not checked
   PASS  lvs          11 of 11 items passed, 234 s
   PASS  ir           2 of 2 items passed, 244 s
   PASS  mutants      2 of 2 items passed, 248 s
   PASS  routing      6 of 6 items passed, 278 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        7 of 7 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS geneva_top: 31 passed; not applicable: frozen, rebuilt, faults

The tile's release run noted that the kit's extra DRC rules were not run,
since the release holds over 10,000 cells, and every DRC run noted that
density was not checked.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``geneva_tile``
     - ``geneva_top``
   * - Die
     - 705.60 x 608.58 um, 429,414 um2 (goal at most 436,000)
     - 2517.12 x 1258.74 um, 3,168,400 um2 (goal at most 3,170,000)
   * - Setup, functional, slow (ns)
     - +0.422
     - +0.091
   * - Hold, functional, fast (ns)
     - +0.037
     - +0.095
   * - Setup, shift, slow (ns)
     - +43.75
     - +4.97
   * - Static IR drop, VDD and VSS
     - 0.032%, 0.020%
     - 0.140%, 0.142%
   * - Power (mW)
     - 6.72 (7.64 in release 1.0)
     - 40.15, the tiles included (48.30 in release 1.0, goal at most 43.4)
   * - Port registers from the mean clock arrival, slow (ns)
     - 0.060
     - 0.165
   * - Cell area (um2)
     - 302,727
     - 178,653
   * - Synthesized cells
     - 20,221
     - 4,928
   * - Cells after routing
     - 22,743
     - 10,443

The worst SRAM read path into a pair read register, from pair 1's bank B
into ``g_pair[1].u_table_pair.pair_data[30]``, meets with +0.118 ns at the
slow corner, against +0.095 ns in release 1.0 (design review, R-3).

The project's own checks ran at the end of ``make signoff``::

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

The utilization and the view comparison stay open in ``signoff/pending``.
The stricter antenna deck that counts no diode was not run on these
layouts.

Worst paths
-----------

Quoted by ``make path-excerpts`` from the reports of the ``make signoff``
run.

geneva_tile
~~~~~~~~~~~

From the sign-off output in ``build/signoff-run/geneva_tile``.

geneva_tile, func, slow_1p08V_125C, setup
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Slack 0.4215 ns (MET), path group ``clk_core``: the worst of 10 paths in ``timing/func/slow_1p08V_125C/setup.rpt`` (groups ``asynchronous``, ``clk_core``); ``sta.tsv`` gives the same worst max slack, 0.421503 ns.

::

   Startpoint: u_mixer.tone_sum_q[3]$_DFF_P_
               (rising edge-triggered flip-flop clocked by clk_core)
   Endpoint: u_mixer.product_qq[22]$_DFF_P_
             (rising edge-triggered flip-flop clocked by clk_core)
   Path Group: clk_core
   Path Type: max

   Fanout       Cap      Slew     Delay      Time   Description
   -------------------------------------------------------------------------------------
                                 0.0000    0.0000   clock clk_core (rise edge)
                                 0.0000    0.0000   clock source latency
        1   32.7380    0.0436    0.0253    0.0253 ^ clk_core (in)
                                                    ... 7 lines left out
                       0.0697    0.0009    1.2220 ^ u_mixer.tone_sum_q[3]$_DFF_P_/CLK (sg13g2_sdfrbpq_2)
        5   81.1308    0.2348    0.5685    1.7905 v u_mixer.tone_sum_q[3]$_DFF_P_/Q (sg13g2_sdfrbpq_2)
        3   16.9610    0.0670    0.2480    2.0385 v rebuffer3306/X (sg13g2_buf_2)
        5   30.0542    0.0943    0.1881    2.2266 v fanout4022/X (sg13g2_buf_2)
                                                    ... 26 lines left out
        1    3.5589    0.1358    0.1586    6.5426 ^ _36879_/Y (sg13g2_nor3_1)
        1    9.6863    0.0889    0.1199    6.6625 v _36880_/Y (sg13g2_nor2_1)
        1    4.9988    0.0865    0.1787    6.8412 v _36881_/Y (sg13g2_xnor2_1)
                       0.0865    0.0003    6.8415 v u_mixer.product_qq[22]$_DFF_P_/D (sg13g2_sdfrbpq_1)
                                           6.8415   data arrival time

                                 6.6670    6.6670   clock clk_core (rise edge)
                                 0.0000    6.6670   clock source latency
        1   32.7380    0.0436    0.0229    6.6899 ^ clk_core (in)
        1   11.6166    0.0907    0.1677    6.8576 ^ u_gate_root.u_cell/GCLK (sg13g2_slgcp_1)
        1   86.6327    0.1411    0.1228    6.9804 v clkbuf_0__00001_/Y (sg13g2_inv_4)
        7  160.4604    0.0993    0.1228    7.1032 ^ clkbuf_2_0__f__00001_/Y (sg13g2_inv_16)
        4   54.8638    0.0628    0.1658    7.2690 ^ clkbuf_leaf_4__00001_/X (sg13g2_buf_8)
        6   60.5825    0.0660    0.1412    7.4102 ^ clkbuf_4_6_0__00001_/X (sg13g2_buf_8)
        8   48.1009    0.0983    0.1866    7.5967 ^ clkbuf_5_14__f__00001_/X (sg13g2_buf_4)
        4   18.3909    0.0748    0.1658    7.7625 ^ clkbuf_leaf_94__00001_/X (sg13g2_buf_2)
                       0.0748    0.0004    7.7630 ^ u_mixer.product_qq[22]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
                                -0.2000    7.5630   clock uncertainty
                                 0.0459    7.6089   clock reconvergence pessimism
                                -0.3459    7.2630   library setup time
                                           7.2630   data required time
   -------------------------------------------------------------------------------------
                                           7.2630   data required time
                                          -6.8415   data arrival time
   -------------------------------------------------------------------------------------
                                           0.4215   slack (MET)

geneva_tile, func, slow_1p08V_125C, hold
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Slack 0.1977 ns (MET), path group ``clk_core``: the worst of 10 paths in ``timing/func/slow_1p08V_125C/hold.rpt`` (groups ``asynchronous``, ``clk_core``); ``sta.tsv`` gives the same worst min slack, 0.197664 ns.

::

   Startpoint: load_word[46] (input port clocked by clk_core)
   Endpoint: load_word_high_r[14]$_DFF_P_
             (rising edge-triggered flip-flop clocked by clk_core)
   Path Group: clk_core
   Path Type: min

   Fanout       Cap      Slew     Delay      Time   Description
   -------------------------------------------------------------------------------------
                                 0.0000    0.0000   clock clk_core (rise edge)
                                 0.0000    0.0000   clock source latency
        1   32.7380    0.0436    0.0229    0.0229 ^ clk_core (in)
                                                    ... 10 lines left out
                                 0.0000    1.1286 v input external delay
        1    4.1934    0.0315    0.0088    1.1374 v load_word[46] (in)
        1   16.3728    0.0966    0.1386    1.2760 v input1808/X (sg13g2_buf_1)
                       0.0966    0.0011    1.2771 v load_word_high_r[14]$_DFF_P_/D (sg13g2_sdfrbpq_1)
                                           1.2771   data arrival time

                                 0.0000    0.0000   clock clk_core (rise edge)
                                 0.0000    0.0000   clock source latency
        1   32.7380    0.0436    0.0253    0.0253 ^ clk_core (in)
        1   11.6166    0.0907    0.1853    0.2107 ^ u_gate_root.u_cell/GCLK (sg13g2_slgcp_1)
        1   86.6327    0.1411    0.1358    0.3464 v clkbuf_0__00001_/Y (sg13g2_inv_4)
        7  160.4604    0.0993    0.1357    0.4821 ^ clkbuf_2_0__f__00001_/Y (sg13g2_inv_16)
        7   83.5146    0.0850    0.2192    0.7013 ^ clkbuf_leaf_1__00001_/X (sg13g2_buf_8)
        1    6.3312    0.0599    0.1882    0.8896 ^ u_gate_load_b.u_cell/GCLK (sg13g2_slgcp_1)
        2   39.9337    0.1159    0.1264    1.0160 v clkbuf_0__00012_/Y (sg13g2_inv_2)
        2   39.0076    0.0552    0.0801    1.0961 ^ clkbuf_2_1_0__00012_/Y (sg13g2_inv_8)
        3   44.2503    0.0694    0.0850    1.1811 v clkbuf_3_1__f__00012_/Y (sg13g2_inv_4)
        4   18.3910    0.0731    0.0892    1.2703 ^ clkbuf_leaf_6__00012_/Y (sg13g2_inv_2)
                       0.0731    0.0012    1.2715 ^ load_word_high_r[14]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
                                 0.0500    1.3215   clock uncertainty
                                 0.0000    1.3215   clock reconvergence pessimism
                                -0.2421    1.0794   library hold time
                                           1.0794   data required time
   -------------------------------------------------------------------------------------
                                           1.0794   data required time
                                          -1.2771   data arrival time
   -------------------------------------------------------------------------------------
                                           0.1977   slack (MET)

geneva_tile, func, fast_1p32V_m40C, setup
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Slack 2.5859 ns (MET), path group ``clk_core``: the worst of 10 paths in ``timing/func/fast_1p32V_m40C/setup.rpt`` (groups ``asynchronous``, ``clk_core``); ``sta.tsv`` gives the same worst max slack, 2.585921 ns.

::

   Startpoint: load_word_low_r[2]$_DFF_P_
               (rising edge-triggered flip-flop clocked by clk_core)
   Endpoint: scan_out[0] (output port clocked by clk_core)
   Path Group: clk_core
   Path Type: max

   Fanout       Cap      Slew     Delay      Time   Description
   -------------------------------------------------------------------------------------
                                 0.0000    0.0000   clock clk_core (rise edge)
                                 0.0000    0.0000   clock source latency
        1   27.5798    0.0168    0.0113    0.0113 ^ clk_core (in)
                                                    ... 9 lines left out
                       0.0258    0.0003    0.5252 ^ load_word_low_r[2]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
        6   61.2316    0.1646    0.2455    0.7708 ^ load_word_low_r[2]$_DFF_P_/Q (sg13g2_sdfrbpq_1)
        1   20.8005    0.0616    0.1282    0.8990 ^ output1916/X (sg13g2_buf_1)
                       0.0616    0.0009    0.8999 ^ scan_out[0] (out)
                                           0.8999   data arrival time

                                 6.6670    6.6670   clock clk_core (rise edge)
                                 0.0000    6.6670   clock source latency
        1   27.5798    0.0168    0.0113    6.6783 ^ clk_core (in)
        1   12.8150    0.0411    0.0803    6.7586 ^ u_gate_root.u_cell/GCLK (sg13g2_slgcp_1)
        1   82.0668    0.0582    0.0413    6.7999 v clkbuf_0__00001_/Y (sg13g2_inv_4)
        7  147.9531    0.0409    0.0674    6.8673 ^ clkbuf_2_0__f__00001_/Y (sg13g2_inv_16)
        7   76.5853    0.0350    0.1026    6.9699 ^ clkbuf_leaf_1__00001_/X (sg13g2_buf_8)
        2   14.2779    0.0269    0.0671    7.0370 ^ clkbuf_4_0_0__00001_/X (sg13g2_buf_2)
        5   32.3215    0.0494    0.0784    7.1155 ^ clkbuf_5_0__f__00001_/X (sg13g2_buf_2)
        3   13.3637    0.0263    0.0695    7.1850 ^ clkbuf_leaf_12__00001_/X (sg13g2_buf_2)
                       0.0263    0.0009    7.1858 ^ g_scatterer[4].u_scatterer.shadow_loaded$_DFF_PN0_/CLK (sg13g2_sdfrbpq_1)
                                -0.2000    6.9858   clock uncertainty
                                 0.0000    6.9858   clock reconvergence pessimism
                                -3.5000    3.4858   output external delay
                                           3.4858   data required time
   -------------------------------------------------------------------------------------
                                           3.4858   data required time
                                          -0.8999   data arrival time
   -------------------------------------------------------------------------------------
                                           2.5859   slack (MET)

geneva_tile, func, fast_1p32V_m40C, hold
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Slack 0.0375 ns (MET), path group ``clk_core``: the worst of 10 paths in ``timing/func/fast_1p32V_m40C/hold.rpt`` (groups ``asynchronous``, ``clk_core``); ``sta.tsv`` gives the same worst min slack, 0.037499 ns.

::

   Startpoint: load_word[46] (input port clocked by clk_core)
   Endpoint: load_word_high_r[14]$_DFF_P_
             (rising edge-triggered flip-flop clocked by clk_core)
   Path Group: clk_core
   Path Type: min

   Fanout       Cap      Slew     Delay      Time   Description
   -------------------------------------------------------------------------------------
                                 0.0000    0.0000   clock clk_core (rise edge)
                                 0.0000    0.0000   clock source latency
        1   27.5798    0.0168    0.0102    0.0102 ^ clk_core (in)
                                                    ... 8 lines left out
                                 0.0000    0.4694 v input external delay
        1    4.0849    0.0127    0.0036    0.4730 v load_word[46] (in)
        1   13.7955    0.0346    0.0531    0.5262 v input1808/X (sg13g2_buf_1)
                       0.0346    0.0010    0.5271 v load_word_high_r[14]$_DFF_P_/D (sg13g2_sdfrbpq_1)
                                           0.5271   data arrival time

                                 0.0000    0.0000   clock clk_core (rise edge)
                                 0.0000    0.0000   clock source latency
        1   27.5798    0.0168    0.0113    0.0113 ^ clk_core (in)
        1   12.8150    0.0411    0.0803    0.0916 ^ u_gate_root.u_cell/GCLK (sg13g2_slgcp_1)
        1   82.0668    0.0582    0.0413    0.1329 v clkbuf_0__00001_/Y (sg13g2_inv_4)
        7  147.9531    0.0409    0.0674    0.2003 ^ clkbuf_2_0__f__00001_/Y (sg13g2_inv_16)
        7   76.5853    0.0350    0.1026    0.3029 ^ clkbuf_leaf_1__00001_/X (sg13g2_buf_8)
        1    6.8284    0.0268    0.0825    0.3854 ^ u_gate_load_b.u_cell/GCLK (sg13g2_slgcp_1)
        2   42.5025    0.0516    0.0516    0.4370 v clkbuf_0__00012_/Y (sg13g2_inv_2)
        2   38.0242    0.0233    0.0314    0.4684 ^ clkbuf_2_1_0__00012_/Y (sg13g2_inv_8)
        3   38.5023    0.0260    0.0317    0.5001 v clkbuf_3_1__f__00012_/Y (sg13g2_inv_4)
        4   18.4683    0.0303    0.0348    0.5349 ^ clkbuf_leaf_6__00012_/Y (sg13g2_inv_2)
                       0.0304    0.0012    0.5361 ^ load_word_high_r[14]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
                                 0.0500    0.5861   clock uncertainty
                                 0.0000    0.5861   clock reconvergence pessimism
                                -0.0965    0.4896   library hold time
                                           0.4896   data required time
   -------------------------------------------------------------------------------------
                                           0.4896   data required time
                                          -0.5271   data arrival time
   -------------------------------------------------------------------------------------
                                           0.0375   slack (MET)

geneva_tile, shift, slow_1p08V_125C, setup
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Slack 43.7545 ns (MET), path group ``clk_core``: the worst of 10 paths in ``timing/shift/slow_1p08V_125C/setup.rpt`` (groups ``asynchronous``, ``clk_core``); ``sta.tsv`` gives the same worst max slack, 43.754476 ns.

::

   Startpoint: u_mixer.tone_sum_q[3]$_DFF_P_
               (rising edge-triggered flip-flop clocked by clk_core)
   Endpoint: u_mixer.product_qq[22]$_DFF_P_
             (rising edge-triggered flip-flop clocked by clk_core)
   Path Group: clk_core
   Path Type: max

   Fanout       Cap      Slew     Delay      Time   Description
   -------------------------------------------------------------------------------------
                                 0.0000    0.0000   clock clk_core (rise edge)
                                 0.0000    0.0000   clock source latency
        1   32.7380    0.0436    0.0253    0.0253 ^ clk_core (in)
                                                    ... 7 lines left out
                       0.0697    0.0009    1.2220 ^ u_mixer.tone_sum_q[3]$_DFF_P_/CLK (sg13g2_sdfrbpq_2)
        5   81.1308    0.2348    0.5685    1.7905 v u_mixer.tone_sum_q[3]$_DFF_P_/Q (sg13g2_sdfrbpq_2)
        3   16.9610    0.0670    0.2480    2.0385 v rebuffer3306/X (sg13g2_buf_2)
        5   30.0542    0.0943    0.1881    2.2266 v fanout4022/X (sg13g2_buf_2)
                                                    ... 26 lines left out
        1    3.5589    0.1358    0.1586    6.5426 ^ _36879_/Y (sg13g2_nor3_1)
        1    9.6863    0.0889    0.1199    6.6625 v _36880_/Y (sg13g2_nor2_1)
        1    4.9988    0.0865    0.1787    6.8412 v _36881_/Y (sg13g2_xnor2_1)
                       0.0865    0.0003    6.8415 v u_mixer.product_qq[22]$_DFF_P_/D (sg13g2_sdfrbpq_1)
                                           6.8415   data arrival time

                                50.0000   50.0000   clock clk_core (rise edge)
                                 0.0000   50.0000   clock source latency
        1   32.7380    0.0436    0.0229   50.0229 ^ clk_core (in)
        1   11.6166    0.0907    0.1677   50.1906 ^ u_gate_root.u_cell/GCLK (sg13g2_slgcp_1)
        1   86.6327    0.1411    0.1228   50.3134 v clkbuf_0__00001_/Y (sg13g2_inv_4)
        7  160.4604    0.0993    0.1228   50.4362 ^ clkbuf_2_0__f__00001_/Y (sg13g2_inv_16)
        4   54.8638    0.0628    0.1658   50.6020 ^ clkbuf_leaf_4__00001_/X (sg13g2_buf_8)
        6   60.5825    0.0660    0.1412   50.7432 ^ clkbuf_4_6_0__00001_/X (sg13g2_buf_8)
        8   48.1009    0.0983    0.1866   50.9297 ^ clkbuf_5_14__f__00001_/X (sg13g2_buf_4)
        4   18.3909    0.0748    0.1658   51.0955 ^ clkbuf_leaf_94__00001_/X (sg13g2_buf_2)
                       0.0748    0.0005   51.0960 ^ u_mixer.product_qq[22]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
                                -0.2000   50.8960   clock uncertainty
                                 0.0459   50.9419   clock reconvergence pessimism
                                -0.3459   50.5960   library setup time
                                          50.5960   data required time
   -------------------------------------------------------------------------------------
                                          50.5960   data required time
                                          -6.8415   data arrival time
   -------------------------------------------------------------------------------------
                                          43.7545   slack (MET)

geneva_top
~~~~~~~~~~

From the sign-off output in ``build/signoff-run/geneva_top``.

geneva_top, func, slow_1p08V_125C, setup
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Slack 0.0914 ns (MET), path group ``clk_core``: the worst of 20 paths in ``timing/func/slow_1p08V_125C/setup.rpt`` (groups ``asynchronous``, ``path delay``, ``clk_core``, ``clk_ring``); ``sta.tsv`` gives the same worst max slack, 0.091416 ns.

::

   Startpoint: u_bist.bit_mask[8]$_DFF_P_
               (rising edge-triggered flip-flop clocked by clk_core)
   Endpoint: g_pair[0].u_table_pair.g_bank[1].u_sram.u_macro
             (rising edge-triggered flip-flop clocked by clk_core)
   Path Group: clk_core
   Path Type: max

   Fanout       Cap      Slew     Delay      Time   Description
   -------------------------------------------------------------------------------------
                                 0.0000    0.0000   clock clk_core (rise edge)
                                 0.0000    0.0000   clock source latency
        1  105.1726    0.0998    0.0802    0.0802 ^ clk_core (in)
                                                    ... 10 lines left out
                       0.0698    0.0008    1.6883 ^ u_bist.bit_mask[8]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
        2   22.0448    0.1637    0.4329    2.1212 ^ u_bist.bit_mask[8]$_DFF_P_/Q (sg13g2_sdfrbpq_1)
        1   55.9061    0.2972    0.3362    2.4574 v rebuffer1570/Y (sg13g2_inv_1)
        1   35.1260    0.2653    0.3563    2.8137 ^ rebuffer1571/Y (sg13g2_inv_1)
                                                    ... 7 lines left out
        3   20.4156    0.1524    0.4176    7.5891 ^ load_slew4793/X (sg13g2_buf_1)
        1   93.8298    0.5927    0.5638    8.1529 ^ load_slew6561/X (sg13g2_buf_1)
        2   65.3447    0.2198    0.4738    8.6266 ^ load_slew6562/X (sg13g2_buf_2)
                       0.2944    0.0119    8.6385 ^ g_pair[0].u_table_pair.g_bank[1].u_sram.u_macro/A_BIST_BM[8] (RM_IHPSG13_1P_256x64_c2_bm_bist)
                                           8.6385   data arrival time

                                 6.6670    6.6670   clock clk_core (rise edge)
                                 0.0000    6.6670   clock source latency
        1  105.1726    0.0998    0.0726    6.7396 ^ clk_core (in)
        3  110.8156    0.0618    0.0739    6.8135 v clkbuf_0_clk_core/Y (sg13g2_inv_16)
        1   99.5414    0.0514    0.0672    6.8807 ^ clkbuf_1_0_0_clk_core/Y (sg13g2_inv_16)
        3  284.0601    0.1322    0.2087    7.0893 ^ clkbuf_2_0_0_clk_core/X (sg13g2_buf_16)
        5  223.4297    0.1856    0.2598    7.3492 ^ clkbuf_3_1__f_clk_core/X (sg13g2_buf_8)
        1    9.7525    0.0549    0.2157    7.5648 ^ clkbuf_4_2_0_clk_core/X (sg13g2_buf_2)
        1   44.4196    0.0539    0.1221    7.6869 ^ clkbuf_5_0__f_clk_core/X (sg13g2_buf_8)
        5  193.1568    0.0955    0.1464    7.8333 ^ clkbuf_leaf_15_clk_core/X (sg13g2_buf_16)
        5  157.7256    0.0808    0.1807    8.0140 ^ clkbuf_7_8__f_clk_core/X (sg13g2_buf_16)
        2   10.0290    0.0445    0.1704    8.1844 ^ clkbuf_leaf_108_clk_core/X (sg13g2_buf_4)
                       0.0594    0.0005    8.1849 ^ g_pair[0].u_table_pair.g_bank[1].u_sram.u_macro/A_BIST_CLK (RM_IHPSG13_1P_256x64_c2_bm_bist)
                                -0.2000    7.9849   clock uncertainty
                                 0.0445    8.0293   clock reconvergence pessimism
                                 0.7006    8.7299   library setup time
                                           8.7299   data required time
   -------------------------------------------------------------------------------------
                                           8.7299   data required time
                                          -8.6385   data arrival time
   -------------------------------------------------------------------------------------
                                           0.0914   slack (MET)

geneva_top, func, slow_1p08V_125C, hold
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Slack 0.3614 ns (MET), path group ``clk_core``: the worst of 15 paths in ``timing/func/slow_1p08V_125C/hold.rpt`` (groups ``asynchronous``, ``clk_core``, ``clk_ring``); ``sta.tsv`` gives the same worst min slack, 0.361417 ns.

::

   Startpoint: bist_mask[11] (input port clocked by clk_core)
   Endpoint: u_bist.bit_mask[11]$_DFF_P_
             (rising edge-triggered flip-flop clocked by clk_core)
   Path Group: clk_core
   Path Type: min

   Fanout       Cap      Slew     Delay      Time   Description
   -------------------------------------------------------------------------------------
                                 0.0000    0.0000   clock clk_core (rise edge)
                                 0.0000    0.0000   clock source latency
        1  105.1726    0.0998    0.0726    0.0726 ^ clk_core (in)
                                                    ... 11 lines left out
                                 0.0000    1.5327 v input external delay
        1   14.2924    0.0542    0.0298    1.5625 v bist_mask[11] (in)
        1   20.9152    0.1197    0.1665    1.7290 v input3895/X (sg13g2_buf_1)
        1    3.3909    0.0361    0.1305    1.8596 v hold6317/X (sg13g2_buf_1)
                       0.0361    0.0002    1.8598 v u_bist.bit_mask[11]$_DFF_P_/D (sg13g2_sdfrbpq_1)
                                           1.8598   data arrival time

                                 0.0000    0.0000   clock clk_core (rise edge)
                                 0.0000    0.0000   clock source latency
        1  105.1726    0.0998    0.0802    0.0802 ^ clk_core (in)
        3  110.8156    0.0618    0.0817    0.1619 v clkbuf_0_clk_core/Y (sg13g2_inv_16)
        1   99.5414    0.0514    0.0743    0.2362 ^ clkbuf_1_0_0_clk_core/Y (sg13g2_inv_16)
        3  284.0601    0.1322    0.2306    0.4668 ^ clkbuf_2_0_0_clk_core/X (sg13g2_buf_16)
        4  231.5705    0.1130    0.2411    0.7080 ^ clkbuf_3_2__f_clk_core/X (sg13g2_buf_16)
        3   81.8432    0.0848    0.2308    0.9387 ^ clkbuf_leaf_4_clk_core/X (sg13g2_buf_8)
        1   16.9239    0.1228    0.2411    1.1799 ^ u_bist.u_mask_gate.u_cell/GCLK (sg13g2_slgcp_1)
        1   63.7277    0.1181    0.1249    1.3047 v clkbuf_0__00727_/Y (sg13g2_inv_4)
        3   91.5730    0.1018    0.1350    1.4397 ^ clkbuf_2_0_0__00727_/Y (sg13g2_inv_8)
        4   48.5287    0.0856    0.1313    1.5710 v clkbuf_3_0__f__00727_/Y (sg13g2_inv_4)
        7   36.8751    0.0765    0.0933    1.6643 ^ clkbuf_leaf_1__00727_/Y (sg13g2_inv_4)
                       0.0769    0.0047    1.6690 ^ u_bist.bit_mask[11]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
                                 0.0500    1.7190   clock uncertainty
                                 0.0000    1.7190   clock reconvergence pessimism
                                -0.2206    1.4984   library hold time
                                           1.4984   data required time
   -------------------------------------------------------------------------------------
                                           1.4984   data required time
                                          -1.8598   data arrival time
   -------------------------------------------------------------------------------------
                                           0.3614   slack (MET)

geneva_top, func, fast_1p32V_m40C, setup
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Slack 1.9947 ns (MET), path group ``clk_core``: the worst of 20 paths in ``timing/func/fast_1p32V_m40C/setup.rpt`` (groups ``asynchronous``, ``path delay``, ``clk_core``, ``clk_ring``); ``sta.tsv`` gives the same worst max slack, 1.994712 ns.

::

   Startpoint: u_capture_pipe.west_stage[147]$_DFF_P_
               (rising edge-triggered flip-flop clocked by clk_core)
   Endpoint: scan_out[19] (output port clocked by clk_core)
   Path Group: clk_core
   Path Type: max

   Fanout       Cap      Slew     Delay      Time   Description
   -------------------------------------------------------------------------------------
                                 0.0000    0.0000   clock clk_core (rise edge)
                                 0.0000    0.0000   clock source latency
        1   96.5291    0.0343    0.0388    0.0388 ^ clk_core (in)
                                                    ... 9 lines left out
                       0.0275    0.0004    0.7290 ^ u_capture_pipe.west_stage[147]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
        1    4.4781    0.0263    0.1355    0.8645 ^ u_capture_pipe.west_stage[147]$_DFF_P_/Q (sg13g2_sdfrbpq_1)
        2  442.4677    0.0768    0.1004    0.9648 ^ max_cap4590/X (sg13g2_buf_4)
        1   40.5300    0.1167    0.7482    1.7131 ^ output4568/X (sg13g2_buf_1)
                       0.1173    0.0066    1.7197 ^ scan_out[19] (out)
                                           1.7197   data arrival time

                                 6.6670    6.6670   clock clk_core (rise edge)
                                 0.0000    6.6670   clock source latency
        1   96.5291    0.0343    0.0388    6.7058 ^ clk_core (in)
        3  115.9018    0.0285    0.0326    6.7385 v clkbuf_0_clk_core/Y (sg13g2_inv_16)
        1   84.0861    0.0186    0.0391    6.7775 ^ clkbuf_1_0_0_clk_core/Y (sg13g2_inv_16)
        3  237.8880    0.0439    0.1053    6.8829 ^ clkbuf_2_0_0_clk_core/X (sg13g2_buf_16)
        2  150.8280    0.0330    0.1309    7.0138 ^ clkbuf_3_0__f_clk_core/X (sg13g2_buf_16)
        1   11.0277    0.0356    0.0971    7.1110 ^ clkbuf_4_0__f_clk_core/X (sg13g2_buf_1)
        4   45.6888    0.0239    0.0604    7.1713 ^ clkbuf_leaf_5_clk_core/X (sg13g2_buf_8)
        1    6.8481    0.0266    0.0747    7.2460 ^ u_feeder.u_head_gate.u_cell/GCLK (sg13g2_slgcp_1)
        1   26.5786    0.0347    0.0362    7.2823 v clkbuf_0__00735_/Y (sg13g2_inv_2)
        3   41.6830    0.0357    0.0411    7.3233 ^ clkbuf_2_0_0__00735_/Y (sg13g2_inv_4)
        2   17.6740    0.0456    0.0530    7.3763 v clkbuf_3_0__f__00735_/Y (sg13g2_inv_1)
        3   16.4950    0.0311    0.0373    7.4137 ^ clkbuf_leaf_0__00735_/Y (sg13g2_inv_2)
                       0.0312    0.0007    7.4144 ^ u_feeder.head_q[9]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
                                -0.2000    7.2144   clock uncertainty
                                 0.0000    7.2144   clock reconvergence pessimism
                                -3.5000    3.7144   output external delay
                                           3.7144   data required time
   -------------------------------------------------------------------------------------
                                           3.7144   data required time
                                          -1.7197   data arrival time
   -------------------------------------------------------------------------------------
                                           1.9947   slack (MET)

geneva_top, func, fast_1p32V_m40C, hold
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Slack 0.0953 ns (MET), path group ``clk_core``: the worst of 15 paths in ``timing/func/fast_1p32V_m40C/hold.rpt`` (groups ``asynchronous``, ``clk_core``, ``clk_ring``); ``sta.tsv`` gives the same worst min slack, 0.095317 ns.

::

   Startpoint: u_bist.write_data[31]$_DFF_P_
               (rising edge-triggered flip-flop clocked by clk_core)
   Endpoint: g_pair[2].u_table_pair.g_bank[0].u_sram.u_macro
             (rising edge-triggered flip-flop clocked by clk_core)
   Path Group: clk_core
   Path Type: min

   Fanout       Cap      Slew     Delay      Time   Description
   -------------------------------------------------------------------------------------
                                 0.0000    0.0000   clock clk_core (rise edge)
                                 0.0000    0.0000   clock source latency
        1   96.5291    0.0343    0.0351    0.0351 ^ clk_core (in)
                                                    ... 11 lines left out
                       0.0282    0.0032    0.6833 ^ u_bist.write_data[31]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
        2    9.3829    0.0373    0.1332    0.8165 ^ u_bist.write_data[31]$_DFF_P_/Q (sg13g2_sdfrbpq_1)
        3  154.8234    0.3285    0.2036    1.0201 v rebuffer1692/Y (sg13g2_inv_1)
        2   11.7654    0.0630    0.1146    1.1347 ^ rebuffer1694/Y (sg13g2_inv_2)
        1    3.1044    0.0171    0.0519    1.1866 ^ hold6266/X (sg13g2_buf_1)
        1    2.9335    0.0147    0.0372    1.2238 ^ hold6275/X (sg13g2_buf_1)
        1    4.7247    0.0188    0.0395    1.2633 ^ hold6978/X (sg13g2_buf_1)
                       0.0251    0.0003    1.2635 ^ g_pair[2].u_table_pair.g_bank[0].u_sram.u_macro/A_BIST_DIN[31] (RM_IHPSG13_1P_256x64_c2_bm_bist)
                                           1.2635   data arrival time

                                 0.0000    0.0000   clock clk_core (rise edge)
                                 0.0000    0.0000   clock source latency
        1   96.5291    0.0343    0.0388    0.0388 ^ clk_core (in)
        3  115.9018    0.0285    0.0326    0.0715 v clkbuf_0_clk_core/Y (sg13g2_inv_16)
        1   84.0861    0.0186    0.0391    0.1105 ^ clkbuf_1_0_0_clk_core/Y (sg13g2_inv_16)
        3  237.8880    0.0439    0.1053    0.2159 ^ clkbuf_2_0_0_clk_core/X (sg13g2_buf_16)
        4  187.2324    0.0358    0.1046    0.3204 ^ clkbuf_3_2__f_clk_core/X (sg13g2_buf_16)
        1   12.1922    0.0389    0.1055    0.4259 ^ clkbuf_4_7__f_clk_core/X (sg13g2_buf_1)
        6  193.9942    0.0388    0.0710    0.4969 ^ clkbuf_leaf_13_clk_core/X (sg13g2_buf_8)
        6  161.9562    0.0302    0.1950    0.6919 ^ clkbuf_6_1__f_clk_core/X (sg13g2_buf_16)
        1    5.3475    0.0210    0.0581    0.7500 ^ clkbuf_leaf_18_clk_core/X (sg13g2_buf_1)
                       0.0280    0.0003    0.7503 ^ g_pair[2].u_table_pair.g_bank[0].u_sram.u_macro/A_BIST_CLK (RM_IHPSG13_1P_256x64_c2_bm_bist)
                                 0.0500    0.8003   clock uncertainty
                                -0.0305    0.7698   clock reconvergence pessimism
                                 0.3984    1.1682   library hold time
                                           1.1682   data required time
   -------------------------------------------------------------------------------------
                                           1.1682   data required time
                                          -1.2635   data arrival time
   -------------------------------------------------------------------------------------
                                           0.0953   slack (MET)

geneva_top, shift, slow_1p08V_125C, setup
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Slack 4.9700 ns (MET), path group ``path delay``: the worst of 15 paths in ``timing/shift/slow_1p08V_125C/setup.rpt`` (groups ``path delay``, ``clk_core``, ``clk_ring``); ``sta.tsv`` gives the same worst max slack, 4.970010 ns.

::

   Startpoint: u_core_port.status_held[5]$_DFF_P_
               (rising edge-triggered flip-flop clocked by clk_core)
   Endpoint: u_ring_node.ring_out_data[5]$_DFF_PP0_
             (rising edge-triggered flip-flop clocked by clk_ring)
   Path Group: path delay
   Path Type: max

   Fanout       Cap      Slew     Delay      Time   Description
   -------------------------------------------------------------------------------------
                       0.0678    0.0000    0.0000 ^ u_core_port.status_held[5]$_DFF_P_/CLK (sg13g2_sdfrbpq_2)
        2  204.8197    0.6632    0.8288    0.8288 ^ u_core_port.status_held[5]$_DFF_P_/Q (sg13g2_sdfrbpq_2)
        1    3.8662    0.1986    0.2389    1.0676 v _07150_/Y (sg13g2_a22oi_1)
        2    8.0967    0.0922    0.1292    1.1969 ^ _07151_/Y (sg13g2_inv_1)
        1    3.9659    0.0551    0.1814    1.3783 ^ _07152_/X (sg13g2_mux2_1)
                       0.0551    0.0002    1.3784 ^ u_ring_node.ring_out_data[5]$_DFF_PP0_/D (sg13g2_sdfrbpq_1)
                                           1.3784   data arrival time

                                 6.6670    6.6670   max_delay
                                -0.3186    6.3484   library setup time
                                           6.3484   data required time
   -------------------------------------------------------------------------------------
                                           6.3484   data required time
                                          -1.3784   data arrival time
   -------------------------------------------------------------------------------------
                                           4.9700   slack (MET)
