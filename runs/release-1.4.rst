Release 1.4: the 165 MHz grade of the 16-target derivative
===========================================================

Commit ``654779f`` was checked out into an empty folder with an empty build
folder. ``make handoff-geneva16_165 THREADS=8`` built both grade levels and
their views (5 min 7 s), and ``make signoff THREADS=8
SIGNOFF_FLAGS=--record`` then built the 20-target tile, base top and ECO
top and the derivative's levels, and signed off all seven levels with the
project's checks of the three configurations (66 min 22 s). ``signoff run
--release`` followed on both grade levels. The recorded figures were
committed in ``e6a8943``. Other jobs (the kit's DRC decks of run
``drc-04-kit-deck-geneva16_165`` and, for the last 20 minutes, a CI run)
shared the machine.

::

   check-base: the top and tile DEF and GDS equal the base of runs/eco-01-base.rst
   SIGNOFF PASS geneva_tile: 27 passed; not applicable: lock, frozen, macros, rebuilt, levels, faults, record
   SIGNOFF PASS geneva_top: 29 passed; not applicable: lock, frozen, rebuilt, faults, record
   SIGNOFF PASS geneva_top_eco: 30 passed; not applicable: lock, rebuilt, faults, record
   SIGNOFF PASS geneva16_tile: 27 passed; not applicable: lock, frozen, macros, rebuilt, levels, faults, record
   SIGNOFF PASS geneva16_top: 29 passed; not applicable: lock, frozen, rebuilt, faults, record
   SIGNOFF PASS geneva16_165_tile: 26 passed; not applicable: lock, frozen, macros, rebuilt, levels, goals, faults, record
   SIGNOFF PASS geneva16_165_top: 29 passed; not applicable: lock, frozen, rebuilt, faults, record
   SIGNOFF PASS geneva16_165_tile: 27 passed; not applicable: lock, frozen, macros, rebuilt, levels, goals, faults
   SIGNOFF PASS geneva16_165_top: 30 passed; not applicable: lock, frozen, rebuilt, faults

The last two lines are the release runs (``signoff run --release``), which
also judge the recorded figures; nothing was open at either level. The lock
check had nothing to compare in the clean checkout, which has no copy of the
locked files beside it. In the working folder at the same commit
``signoff lock`` gave LOCK PASS, and the lock check of both grade levels
passed.

Releases 1.0 to 1.3
-------------------

The released levels rebuilt from commit ``654779f`` to the hashes of their
releases, so the flow's clean-ups (runs ``flow-01-tool-commands`` and
``flow-02-trial-options``), the constraints' period variable and the grade's
options left them as they were:

.. list-table::
   :header-rows: 1

   * - Level
     - DEF
     - GDS
   * - ``geneva_tile``
     - ``f9af9dc8...``
     - ``282bae1c...``
   * - ``geneva_top`` (base of release 1.2, ``check-base``)
     - ``e86b2dce...``
     - ``2c587df3...``
   * - ``geneva_top_eco`` (release 1.2)
     - ``12e1f7a7...``
     - ``a66aad01...``
   * - ``geneva16_tile`` (release 1.3)
     - ``111d2384...``
     - ``7642e314...``
   * - ``geneva16_top`` (release 1.3)
     - ``e5496030...``
     - ``7a52d8fe...``
   * - ``geneva16_165_tile`` (release 1.4)
     - ``c271cb01...``
     - ``acfa3406...``
   * - ``geneva16_165_top`` (release 1.4)
     - ``439a660c...``
     - ``171ecd30...``

The grade's DEF and GDS equal those of run ``geneva16_165-03``, on which run
``drc-04-kit-deck-geneva16_165`` ran the kit's decks. The hand-off's
``MANIFEST`` names ``work tree clean at commit
654779fcd36b652a5dc3b85ac257e3a8cacdd2f0`` and lists 28 files, each equal to
the hand-off built in the working folder from the same commit. The grade's
GDS holds two cells of the design, ``geneva16_top`` and
``geneva16_165_tile``, beside the kit's cells and the router's vias.

Timing
------

Sign-off slacks in ns, with 5% on-chip variation and the specification's
uncertainty, at the sign-off's corners:

.. list-table::
   :header-rows: 1

   * - Level, mode
     - Setup slow
     - Setup typical
     - Setup fast
     - Hold slow
     - Hold typical
     - Hold fast
   * - ``geneva16_165_tile``, functional
     - +0.259
     - +1.714
     - +1.965
     - +0.233
     - +0.120
     - +0.055
   * - ``geneva16_165_tile``, shift
     - +43.684
     - +45.048
     - +45.828
     - +0.233
     - +0.120
     - +0.055
   * - ``geneva16_165_top``, functional
     - +0.212
     - +1.100
     - +1.560
     - +0.328
     - +0.184
     - +0.096
   * - ``geneva16_165_top``, shift
     - +4.394
     - +5.079
     - +5.463
     - +0.351
     - +0.191
     - +0.096

Flat timing of both routed netlists (``make check-flat-timing
CONFIG=geneva16_165``) gave +0.263 ns of setup and +0.206 ns of hold in the
functional mode, with every path from the advance and strobe sources to the
tiles' registers and clock gates inside one cycle. The clock tree check gave
an insertion delay of 1.915 ns slow and 0.821 ns fast, and 0.101 and
0.080 ns of skew across the tiles' registers. The top's pins and straps
equal release 1.3's (``pin-compare: PASS, 731 signal pins in the same order
and at the same positions, 65 TopMetal1 straps on the same grid``).

Worst paths
-----------

The worst setup path at the slow corner and the worst hold path at the fast
corner of each grade level in the functional mode, quoted from the release
run's reports by ``make path-excerpts
PATH_RUNS=<release folder>/build/signoff-run PATH_TILE=geneva16_165_tile
PATH_TOP=geneva16_165_top``, which keeps the first and last lines of each
data path. The tile's worst setup path is a tone product of scatterer 2,
and the top's the combiner's saturation into ``dac_i``. The worst hold
paths run from input ports at their least external delay, the
load bus into the tile's load register and the BIST write data into the top's
BIST register.

geneva16_165_tile, func, slow_1p08V_125C, setup
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Slack 0.2588 ns (MET), path group ``clk_core``: the worst of 10 paths in ``timing/func/slow_1p08V_125C/setup.rpt`` (groups ``asynchronous``, ``clk_core``); ``sta.tsv`` gives the same worst max slack, 0.258825 ns.

::

   Startpoint: g_scatterer[2].u_scatterer.gain_active[2]$_DFF_PN0_
               (rising edge-triggered flip-flop clocked by clk_core)
   Endpoint: g_scatterer[2].u_scatterer.tone_q[13]$_DFF_P_
             (rising edge-triggered flip-flop clocked by clk_core)
   Path Group: clk_core
   Path Type: max

   Fanout       Cap      Slew     Delay      Time   Description
   -------------------------------------------------------------------------------------
                                 0.0000    0.0000   clock clk_core (rise edge)
                                 0.0000    0.0000   clock source latency
        2   61.5580    0.0655    0.0478    0.0478 ^ clk_core (in)
                                                    ... 8 lines left out
                       0.0547    0.0013    1.1970 ^ g_scatterer[2].u_scatterer.gain_active[2]$_DFF_PN0_/CLK (sg13g2_sdfrbpq_2)
        5   25.5273    0.1220    0.4280    1.6250 ^ g_scatterer[2].u_scatterer.gain_active[2]$_DFF_PN0_/Q (sg13g2_sdfrbpq_2)
        3   17.4859    0.0730    0.1885    1.8135 ^ rebuffer2021/X (sg13g2_buf_2)
        3    9.3259    0.0782    0.1855    1.9991 ^ _19058_/X (sg13g2_and2_1)
                                                    ... 24 lines left out
        2   11.7537    0.1854    0.2007    6.0866 ^ remap3069/Y (sg13g2_a21oi_1)
        2    9.3016    0.0892    0.1314    6.2180 v _20920_/Y (sg13g2_nand2_2)
        1    3.0769    0.0760    0.1726    6.3906 v _20924_/X (sg13g2_xor2_1)
                       0.0760    0.0002    6.3909 v g_scatterer[2].u_scatterer.tone_q[13]$_DFF_P_/D (sg13g2_sdfrbpq_1)
                                           6.3909   data arrival time

                                 6.0600    6.0600   clock clk_core (rise edge)
                                 0.0000    6.0600   clock source latency
        2   61.5580    0.0655    0.0433    6.1033 ^ clk_core (in)
        1   12.4313    0.0956    0.1818    6.2851 ^ u_gate_root.u_cell/GCLK (sg13g2_slgcp_1)
        1   31.8062    0.0610    0.0775    6.3626 v clkbuf_0__00001_/Y (sg13g2_inv_4)
        6  261.2492    0.1108    0.1609    6.5235 v clkbuf_2_0__f__00001_/X (sg13g2_buf_16)
        6   93.2205    0.0636    0.0944    6.6178 ^ clkbuf_3_2__f__00001_/Y (sg13g2_inv_16)
        2   21.7544    0.0842    0.1636    6.7814 ^ clkbuf_4_9_0__00001_/X (sg13g2_buf_2)
        5   32.4470    0.1166    0.1871    6.9685 ^ clkbuf_5_23__f__00001_/X (sg13g2_buf_2)
        3   10.8803    0.0833    0.1613    7.1298 ^ clkbuf_leaf_158__00001_/X (sg13g2_buf_1)
                       0.0833    0.0006    7.1304 ^ g_scatterer[2].u_scatterer.tone_q[13]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
                                -0.2000    6.9304   clock uncertainty
                                 0.0587    6.9891   clock reconvergence pessimism
                                -0.3395    6.6497   library setup time
                                           6.6497   data required time
   -------------------------------------------------------------------------------------
                                           6.6497   data required time
                                          -6.3909   data arrival time
   -------------------------------------------------------------------------------------
                                           0.2588   slack (MET)

geneva16_165_tile, func, fast_1p32V_m40C, hold
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Slack 0.0552 ns (MET), path group ``clk_core``: the worst of 10 paths in ``timing/func/fast_1p32V_m40C/hold.rpt`` (groups ``asynchronous``, ``clk_core``); ``sta.tsv`` gives the same worst min slack, 0.055203 ns.

::

   Startpoint: load_word[59] (input port clocked by clk_core)
   Endpoint: load_word_high_r[27]$_DFF_P_
             (rising edge-triggered flip-flop clocked by clk_core)
   Path Group: clk_core
   Path Type: min

   Fanout       Cap      Slew     Delay      Time   Description
   -------------------------------------------------------------------------------------
                                 0.0000    0.0000   clock clk_core (rise edge)
                                 0.0000    0.0000   clock source latency
        2   50.3943    0.0229    0.0185    0.0185 ^ clk_core (in)
                                                    ... 8 lines left out
                                 0.0000    0.4626 v input external delay
        2   20.5270    0.0289    0.0182    0.4808 v load_word[59] (in)
        1    8.7818    0.0248    0.0503    0.5310 v input1696/X (sg13g2_buf_1)
                       0.0248    0.0006    0.5317 v load_word_high_r[27]$_DFF_P_/D (sg13g2_sdfrbpq_1)
                                           0.5317   data arrival time

                                 0.0000    0.0000   clock clk_core (rise edge)
                                 0.0000    0.0000   clock source latency
        2   50.3943    0.0229    0.0205    0.0205 ^ clk_core (in)
        1   13.4551    0.0432    0.0848    0.1053 ^ u_gate_root.u_cell/GCLK (sg13g2_slgcp_1)
        1   30.9085    0.0261    0.0312    0.1365 v clkbuf_0__00001_/Y (sg13g2_inv_4)
        6  265.8050    0.0422    0.0688    0.2053 v clkbuf_2_0__f__00001_/X (sg13g2_buf_16)
        4   42.7562    0.0318    0.0817    0.2870 ^ clkbuf_leaf_1__00001_/Y (sg13g2_inv_8)
        1    6.9733    0.0270    0.0759    0.3629 ^ u_gate_load_b.u_cell/GCLK (sg13g2_slgcp_1)
        1   43.8252    0.0539    0.0510    0.4140 v clkbuf_0__00010_/Y (sg13g2_inv_2)
        2   47.2049    0.0270    0.0366    0.4505 ^ clkbuf_2_0_0__00010_/Y (sg13g2_inv_8)
        6   52.3368    0.0348    0.0401    0.4906 v clkbuf_3_0__f__00010_/Y (sg13g2_inv_4)
        3   11.8456    0.0235    0.0313    0.5219 ^ clkbuf_leaf_2__00010_/Y (sg13g2_inv_2)
                       0.0235    0.0004    0.5222 ^ load_word_high_r[27]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
                                 0.0500    0.5722   clock uncertainty
                                 0.0000    0.5722   clock reconvergence pessimism
                                -0.0957    0.4765   library hold time
                                           0.4765   data required time
   -------------------------------------------------------------------------------------
                                           0.4765   data required time
                                          -0.5317   data arrival time
   -------------------------------------------------------------------------------------
                                           0.0552   slack (MET)

geneva16_165_top, func, slow_1p08V_125C, setup
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Slack 0.2121 ns (MET), path group ``clk_core``: the worst of 20 paths in ``timing/func/slow_1p08V_125C/setup.rpt`` (groups ``asynchronous``, ``path delay``, ``clk_core``, ``clk_ring``); ``sta.tsv`` gives the same worst max slack, 0.212105 ns.

::

   Startpoint: u_combiner.east_sum_i[1]$_DFF_P_
               (rising edge-triggered flip-flop clocked by clk_core)
   Endpoint: u_combiner.dac_i[11]$_DFF_PP0_
             (rising edge-triggered flip-flop clocked by clk_core)
   Path Group: clk_core
   Path Type: max

   Fanout       Cap      Slew     Delay      Time   Description
   -------------------------------------------------------------------------------------
                                 0.0000    0.0000   clock clk_core (rise edge)
                                 0.0000    0.0000   clock source latency
        1  104.8140    0.0997    0.0791    0.0791 ^ clk_core (in)
                                                    ... 10 lines left out
                       0.0802    0.0027    1.6057 ^ u_combiner.east_sum_i[1]$_DFF_P_/CLK (sg13g2_sdfrbpq_2)
        3   20.6563    0.1070    0.4274    2.0331 ^ u_combiner.east_sum_i[1]$_DFF_P_/Q (sg13g2_sdfrbpq_2)
        1    8.7997    0.1590    0.1932    2.2262 ^ remap4185/Y (sg13g2_xnor2_1)
        2   10.5869    0.0627    0.1053    2.3315 v remap4187/Y (sg13g2_nor2_2)
                                                    ... 20 lines left out
        6   90.8099    0.1637    0.1651    6.3002 ^ rebuffer5816/Y (sg13g2_inv_4)
        1    3.2768    0.0531    0.0976    6.3977 v rebuffer4926/Y (sg13g2_inv_1)
        1  120.3151    0.3325    0.4586    6.8564 v remap4444/X (sg13g2_a21o_2)
                       0.3361    0.0295    6.8859 v u_combiner.dac_i[11]$_DFF_PP0_/D (sg13g2_sdfrbpq_1)
                                           6.8859   data arrival time

                                 6.0600    6.0600   clock clk_core (rise edge)
                                 0.0000    6.0600   clock source latency
        1  104.8140    0.0997    0.0716    6.1316 ^ clk_core (in)
        3  131.0675    0.0677    0.0811    6.2127 v clkbuf_0_clk_core/Y (sg13g2_inv_16)
        1  111.1750    0.0598    0.0696    6.2823 ^ clkbuf_1_0_0_clk_core/Y (sg13g2_inv_16)
        4  353.1238    0.1611    0.2128    6.4951 ^ clkbuf_2_0_0_clk_core/X (sg13g2_buf_16)
        3  259.2370    0.2068    0.2705    6.7656 ^ clkbuf_3_1__f_clk_core/X (sg13g2_buf_8)
        6  271.5016    0.1326    0.2938    7.0594 ^ clkbuf_leaf_3_clk_core/X (sg13g2_buf_16)
        6  126.2345    0.0715    0.2172    7.2766 ^ clkbuf_leaf_7_clk_core/X (sg13g2_buf_16)
        1    5.9977    0.0580    0.1758    7.4524 ^ u_combiner.u_dac_gate.u_cell/GCLK (sg13g2_slgcp_1)
        4   56.0394    0.1496    0.1428    7.5952 v clkbuf_0__00737_/Y (sg13g2_inv_2)
        7   23.3499    0.0668    0.0875    7.6828 ^ clkbuf_leaf_0__00737_/Y (sg13g2_inv_4)
                       0.0669    0.0015    7.6843 ^ u_combiner.dac_i[11]$_DFF_PP0_/CLK (sg13g2_sdfrbpq_1)
                                -0.2000    7.4843   clock uncertainty
                                 0.0458    7.5301   clock reconvergence pessimism
                                -0.4321    7.0980   library setup time
                                           7.0980   data required time
   -------------------------------------------------------------------------------------
                                           7.0980   data required time
                                          -6.8859   data arrival time
   -------------------------------------------------------------------------------------
                                           0.2121   slack (MET)

geneva16_165_top, func, fast_1p32V_m40C, hold
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Slack 0.0961 ns (MET), path group ``clk_core``: the worst of 15 paths in ``timing/func/fast_1p32V_m40C/hold.rpt`` (groups ``asynchronous``, ``clk_core``, ``clk_ring``); ``sta.tsv`` gives the same worst min slack, 0.096124 ns.

::

   Startpoint: bist_wdata[35] (input port clocked by clk_core)
   Endpoint: u_bist.write_data[35]$_DFF_P_
             (rising edge-triggered flip-flop clocked by clk_core)
   Path Group: clk_core
   Path Type: min

   Fanout       Cap      Slew     Delay      Time   Description
   -------------------------------------------------------------------------------------
                                 0.0000    0.0000   clock clk_core (rise edge)
                                 0.0000    0.0000   clock source latency
        1   96.2474    0.0351    0.0340    0.0340 ^ clk_core (in)
                                                    ... 11 lines left out
                                 0.0000    0.6669 v input external delay
        1   19.9896    0.0285    0.0178    0.6848 v bist_wdata[35] (in)
        1   66.8900    0.1454    0.1274    0.8121 v input3214/X (sg13g2_buf_1)
                       0.1474    0.0131    0.8252 v u_bist.write_data[35]$_DFF_P_/D (sg13g2_sdfrbpq_1)
                                           0.8252   data arrival time

                                 0.0000    0.0000   clock clk_core (rise edge)
                                 0.0000    0.0000   clock source latency
        1   96.2474    0.0351    0.0376    0.0376 ^ clk_core (in)
        3  144.9762    0.0338    0.0369    0.0745 v clkbuf_0_clk_core/Y (sg13g2_inv_16)
        1   93.2268    0.0208    0.0363    0.1108 ^ clkbuf_1_0_0_clk_core/Y (sg13g2_inv_16)
        4  292.1733    0.0564    0.0967    0.2075 ^ clkbuf_2_0_0_clk_core/X (sg13g2_buf_16)
        3  215.4571    0.0466    0.1155    0.3231 ^ clkbuf_3_1__f_clk_core/X (sg13g2_buf_8)
        6  229.5737    0.0410    0.1529    0.4759 ^ clkbuf_leaf_3_clk_core/X (sg13g2_buf_16)
        1    8.9759    0.0327    0.1233    0.5993 ^ u_bist.u_data_gate.u_cell/GCLK (sg13g2_slgcp_1)
        1   12.6529    0.0339    0.0407    0.6400 v clkbuf_0__00729_/Y (sg13g2_inv_1)
        2   56.6622    0.0464    0.0410    0.6809 ^ clkbuf_2_0_0__00729_/Y (sg13g2_inv_4)
        4   81.1492    0.0590    0.0649    0.7458 v clkbuf_3_1__f__00729_/Y (sg13g2_inv_4)
        8   36.4486    0.0368    0.0485    0.7943 ^ clkbuf_leaf_8__00729_/Y (sg13g2_inv_4)
                       0.0369    0.0020    0.7963 ^ u_bist.write_data[35]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
                                 0.0500    0.8463   clock uncertainty
                                 0.0000    0.8463   clock reconvergence pessimism
                                -0.1172    0.7291   library hold time
                                           0.7291   data required time
   -------------------------------------------------------------------------------------
                                           0.7291   data required time
                                          -0.8252   data arrival time
   -------------------------------------------------------------------------------------
                                           0.0961   slack (MET)

Outline and power
-----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3
     - Release 1.4
   * - Top die, tile die
     - 2,365.92 x 1,183.14 um, 631.20 x 570.78 um
     - the same
   * - Utilization placed, without and with spares
     - tile 70.2%, 74.0%; top 33.9%, 38.7%
     - tile 70.6%, 74.5%; top 33.9%, 38.7% (open)
   * - Power on the workload
     - 40.54 mW, tile 6.61 mW
     - 42.40 mW, tile 6.78 mW
   * - Static drop, worst rail, top and tile
     - 0.54%, 0.033%
     - 0.79%, 0.038%
   * - Wire length, top
     - 2.290 m
     - 2.243 m

The project's checks of all three configurations gave PASS for flat timing,
clock tree, scan shift, the CI gate, the abstracts' antennas, the
cross-check and, for the grade, the drop-in, and OPEN with every miss on the
pending list for utilization, floorplan targets and the view comparison.
