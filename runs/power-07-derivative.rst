Power 07: the derivative's tile on its own workload
===================================================

The 16-target tile takes 6.581 mW on the workload against 6.733 mW for the
tile of release 1.2, only 2.2% less with four scatterers instead of five.
The cause is the workload. The derivative's run of ``test=workload,seed=1``
advances in a larger share of its cycles, and per advancing cycle the
derivative tile takes 14.7% less energy than the release tile, and each
scatterer 22.5 pJ against 22.9 pJ.

Both reports come from ``make power-report``, which now takes the tile level
as ``POWER_TILE`` and gives the tile's energy per cycle of a clock pin with
``--tile-cycles``::

   make power-report POWER_FLAGS=--tile-cycles=u_gate_root.u_cell.GCLK
   make power-report POWER_TILE=geneva16_tile POWER_TOP=geneva16_top POWER_FLAGS=--tile-cycles=u_gate_root.u_cell.GCLK

With its defaults the report prints what it printed before, to the byte. The
input is the sign-off output in the build folder. Its derivative layouts are
those of run ``geneva16-01-first-pass`` (tile DEF ``71c08a69...``, top DEF
``76309489...``), with that record's power of 6.581 and 40.673 mW, and its
20-target tile and ECO top (ECO DEF ``12e1f7a7...``) give the 6.733 and
41.146 mW of release 1.2.

Cause
-----

Every register of the tile is behind the root gate, which opens only in an
advancing cycle or in reset (run ``power-05-tile-root-gate``). The tile's
power is therefore its energy per open cycle of that gate times the rate of
open cycles. The sign-off's activity gives the rate, release 1.2 first::

   set "::so::activity(u_gate_root.u_cell.GCLK)" {7.79493e+07 0.129941}
   set "::so::activity(u_gate_root.u_cell.GCLK)" {8.93536e+07 0.148952}

The gate is open in 26.0% of the release run's cycles and in 29.8% of the
derivative's, 14.6% more. At the release's rate the derivative tile would
take 5.74 mW.

The bench is the same file at both sizes, but its table fills write one
entry per scatterer. The derivative's run has 213 fewer cycles in which the
tile is idle and 33 more advancing cycles, so it is 180 cycles (1,200 ns)
shorter. Its fills take 32 fewer ring words at 40 ns and 20 fewer BIST
writes, about 212 core cycles. Its stream of ramps advances longer because
the bench draws ramp lengths and gaps from the same random sequence as the
table entries, which the smaller fills leave at another point. The workload
runs' own lines, release 1.2 first::

   checked workload: results 551, output cycles 2277, latencies 551, captures 2225, ring replies 372, status words 3, bist reads 0, table words 0, boundaries 22 (1 overran)
   checked workload: results 584, output cycles 2097, latencies 584, captures 2045, ring replies 342, status words 3, bist reads 0, table words 0, boundaries 22 (1 overran)

The arithmetic switches alike at both sizes. Per open cycle the bits of the
phase accumulators, of the stage 5 sine and cosine and of the mixer's
products toggle as often, and the tone registers, which hold the gain
products, nearly as often as the phases. The scatterers are therefore
enabled in almost every advancing cycle at both sizes. Their enables are
high for a larger share of the derivative's run only because its fills are
shorter and its stream longer.

.. list-table::
   :header-rows: 1

   * - Workload figure
     - Release 1.2
     - Derivative
   * - Length (ns), core cycles, ring cycles
     - 15,189, 2,277, 379
     - 13,989, 2,097, 349
   * - ``advance`` high
     - 24.5% (559 cycles)
     - 28.2% (592 cycles)
   * - Root gate open
     - 26.0% (592 cycles)
     - 29.8% (625 cycles)
   * - ``load_valid`` high
     - 6.4%
     - 5.8%
   * - ``enable_active`` high, every scatterer
     - 43.5%
     - 48.8%
   * - Toggles per bit per open cycle: phase accumulators
     - 0.470
     - 0.464
   * - Sine and cosine registers of stage 5
     - 0.463
     - 0.455
   * - Tone registers (gain products)
     - 0.459
     - 0.445
   * - Tone sums, mixer products
     - 0.462, 0.451
     - 0.450, 0.455
   * - Tile energy over the run (nJ)
     - 102.26
     - 92.07

At equal activity the tile falls by 14.7% and not by a fifth, because the
mixer, the shared clock trunk with the root gate, the load register and the
spare cells are nearly the same at both sizes: 58.4 pJ of the release tile's
172.7 pJ per open cycle, and 57.2 pJ of the derivative's 147.3 pJ. The mixer
keeps its widths (tone sums of 17 bits, products of 30 bits). One scatterer
takes 22.9 pJ, 13.2% of the release tile. The rest of the 14.7% comes from
the smaller tile's clock trunk (2.0 pJ less) and slightly cheaper
scatterers, less 1.3 pJ more in the mixer.

The tile by unit and class, in mW on each size's own run and in pJ per open
cycle of the root gate:

.. list-table::
   :header-rows: 1

   * - Unit or class
     - Release 1.2 (mW)
     - Derivative (mW)
     - Release 1.2 (pJ)
     - Derivative (pJ)
   * - Mixer
     - 1.678
     - 1.983
     - 43.06
     - 44.38
   * - Scatterers, all
     - 4.457 (five)
     - 4.027 (four)
     - 114.35
     - 90.10
   * - One scatterer, mean and range
     - 0.891 (0.864 to 0.912)
     - 1.007 (0.958 to 1.032)
     - 22.87
     - 22.53
   * - Shared clock trunk
     - 0.427
     - 0.401
     - 10.96
     - 8.97
   * - Spare cells
     - 0.102
     - 0.108
     - 2.61
     - 2.41
   * - Load register
     - 0.069
     - 0.064
     - 1.77
     - 1.43
   * - Clock tree
     - 0.705
     - 0.696
     - 18.09
     - 15.57
   * - Clock gates
     - 0.022
     - 0.021
     - 0.56
     - 0.46
   * - Registers
     - 3.085
     - 2.964
     - 79.14
     - 66.34
   * - Combinational
     - 2.921
     - 2.901
     - 74.95
     - 64.93
   * - Tile
     - 6.733
     - 6.581
     - 172.74
     - 147.31

Within one scatterer the classes agree too: 11.49 and 11.31 pJ in
registers, 10.23 and 10.09 pJ combinational, 1.07 and 1.05 pJ in the clock
tree. The 1.06 mW per scatterer of run ``power-01-baseline`` is that of
release 1.0, before the gates of run ``power-02-hold-registers``, and is no
measure of the scatterer of release 1.2.

Top
---

The block takes 40.673 mW against 41.146 mW. Its four tiles take 0.60 mW
less, and the top's own logic 0.13 mW more. The top's spare cells take
0.28 mW more, with 125 flops against 97, and its table pairs and BIST port
0.32 mW less.

.. list-table::
   :header-rows: 1

   * - Unit (mW)
     - Release 1.2
     - Derivative
   * - Four tiles, with the top's clock branch to their pins
     - 27.088
     - 26.485
   * - Capture-monitor pipeline
     - 6.820
     - 6.800
   * - Top's shared clock trunk
     - 1.561
     - 1.639
   * - Feeder
     - 1.033
     - 1.105
   * - Combiner
     - 1.033
     - 1.049
   * - Four table pairs with their SRAMs
     - 1.377
     - 1.176
   * - BIST port
     - 0.666
     - 0.552
   * - Sequencer
     - 0.365
     - 0.378
   * - Ring node and core port
     - 0.378
     - 0.369
   * - Reset synchronizers
     - 0.044
     - 0.053
   * - Spare cells
     - 0.783
     - 1.066
   * - Clock tree, gates, registers, combinational, SRAMs
     - 2.756, 0.059, 6.846, 3.968, 0.587
     - 2.913, 0.057, 7.672, 3.201, 0.505
   * - Block
     - 41.146
     - 40.673

Nothing in the derivative's RTL or layout calls for a change. Power figures
of the two sizes come from runs of different length and activity, so they
compare only per open cycle of the tile's root gate.

Not checked
-----------

* No power run was made on a window of equal activity at both sizes (the
  power check's ``from_ns`` and ``to_ns``), so the figure of 5.74 mW at the
  release's activity is scaled by the rate of open cycles and not measured.
* The share of scatterers enabled in advancing cycles was not counted. It
  is inferred from the toggle rates of the tone registers.
* The top's capture-monitor pipeline moved 0.61 mW from the combinational
  class to the registers, and the top's clock trunk rose by 0.08 mW. Neither
  was traced.
* The spread between the derivative's scatterers (0.958 to 1.032 mW) was not
  traced.
* The sign-off folders read here fail on the bench and record items of the
  first pass. Their power checks passed. Glitch power and other corners were
  not run.
