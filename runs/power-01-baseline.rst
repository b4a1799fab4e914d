Power 01: baseline of release 1.0
=================================

The power of release 1.0 was broken down by unit and by class with
``make power-report``, which reads the sign-off's power instance table,
activity and netlist of each level. The input is the sign-off output of the
release run (run record ``release-1.0``, layouts of runs ``tile-03-tall`` and
``top-10-goal``). A rebuild of commit ``2deb982`` from an empty build folder
with ``make signoff THREADS=8`` gave the same power figures to the last
digit: 7.641 mW for the tile and 48.297 mW for the block.

The workload is the bench run ``test=workload,seed=1``, 15,189 ns at
150 MHz with the typical corner and the extracted parasitics. The power
check counts no glitches. Each tile instance counts with the power of the
tile's own sign-off run, so the block's figure holds four times 7.641 mW.
The report gives a clock buffer to the unit whose registers it serves, or
to the shared trunk where it serves several, and a combinational cell to the
unit whose registers it feeds.

Top
---

Power by unit and class, in mW:

========================  ==========  ===========  =========  =============  =====  ========  ======
Unit                      clock tree  clock gates  registers  combinational  SRAMs  tile run  Total
========================  ==========  ===========  =========  =============  =====  ========  ======
tiles                     0.172                               0.000                 30.564    30.736
capture-monitor pipeline  0.262                    3.563      2.757                           6.583
BIST port                 0.481                    1.456      0.136                           2.073
shared clock trunk        1.916                                                               1.916
feeder                    0.131       0.008        0.979      0.204                           1.322
sequencer                 0.164                    0.923      0.032                           1.119
combiner                  0.115       0.009        0.526      0.407                           1.058
table pair 0              0.028       0.003        0.103      0.088          0.436            0.657
table pair 3              0.020       0.003        0.112      0.087          0.436            0.657
table pair 2              0.021       0.003        0.099      0.095          0.436            0.653
table pair 1              0.017       0.003        0.115      0.069          0.436            0.639
core port                 0.066                    0.495      0.019                           0.581
ring node                 0.030                    0.176      0.039                           0.246
reset synchronizers       0.006                    0.046      0.005                           0.057
ports                                                         0.000                           0.000
fill, taps and antennas                                       0.000                           0.000
total                     3.431       0.027        8.593      3.939          1.743  30.564    48.297
========================  ==========  ===========  =========  =============  =====  ========  ======

Clock gating by unit. A register is gated when a clock gate lies between
it and the clock port. The closed share is taken from the activity of each
gated register's clock pin against the clock port's:

========================  =========  =====  =======  ========================
Unit                      Registers  Gated  Gated %  Closed % of gated cycles
========================  =========  =====  =======  ========================
capture-monitor pipeline  320        0      0.0
BIST port                 225        0      0.0
feeder                    184        112    60.9     75.5
sequencer                 149        0      0.0
combiner                  137        132    96.4     63.7
table pair 0              73         64     87.7     95.3
table pair 3              73         64     87.7     95.3
table pair 2              73         64     87.7     95.3
table pair 1              73         64     87.7     95.3
core port                 82         0      0.0
ring node                 130        0      0.0
reset synchronizers       8          0      0.0
total                     1527       500    32.7     82.5
========================  =========  =====  =======  ========================

Clock cells on free branches and behind gates, in mW:

===========  =============  =====  ==========
Cells        Branch         Count  Power (mW)
===========  =============  =====  ==========
clock gates  free           8      0.027
clock tree   behind a gate  143    0.204
clock tree   free           264    3.227
===========  =============  =====  ==========

Tile
----

==================  ==========  ===========  =========  =============  =====  =====
Unit                clock tree  clock gates  registers  combinational  SRAMs  Total
==================  ==========  ===========  =========  =============  =====  =====
mixer               0.124       0.019        0.684      0.952                 1.779
scatterer 3         0.127       0.024        0.523      0.438                 1.111
scatterer 2         0.135       0.023        0.505      0.420                 1.084
scatterer 4         0.115       0.024        0.507      0.432                 1.078
scatterer 0         0.139       0.023        0.504      0.393                 1.059
scatterer 1         0.112       0.024        0.503      0.391                 1.030
shared clock trunk  0.311                                                     0.311
load register       0.046       0.008        0.126      0.009                 0.189
total               1.109       0.144        3.353      3.035          0.000  7.641
==================  ==========  ===========  =========  =============  =====  =====

=============  =========  =====  =======  ========================
Unit           Registers  Gated  Gated %  Closed % of gated cycles
=============  =========  =====  =======  ========================
mixer          232        232    100.0    75.5
scatterer 3    280        280    100.0    82.2
scatterer 2    280        280    100.0    82.2
scatterer 4    280        280    100.0    82.2
scatterer 0    280        280    100.0    82.2
scatterer 1    280        280    100.0    82.2
load register  67         67     100.0    74.7
total          1699       1699   100.0    81.0
=============  =========  =====  =======  ========================

===========  =============  =====  ==========
Cells        Branch         Count  Power (mW)
===========  =============  =====  ==========
clock gates  free           42     0.144
clock tree   behind a gate  623    0.762
clock tree   free           20     0.347
===========  =============  =====  ==========

Findings
--------

The items below are taken in the order of their measured power.

The four tiles give 30.6 mW. Each scatterer's stage 5 and 6 registers and
its gain products take about 0.5 mW of a tile's 7.6, and they switch on
every advance although the workload keeps each scatterer disabled for 56%
of its time (``enable_active`` is high for 43.5% of the run), where the
product is multiplied by a gain of zero. The prepared boundary increment of
each scatterer loads on every advance (0.37 mW for a tile's 160 registers
and their branch), although the shadows change only on a load. Gain and
enable load on every advance behind a strobe multiplexer (0.13 mW).

The capture-monitor pipeline takes 6.58 mW: 320 registers that load in every
cycle and 2.76 mW of buffers that carry the 160-bit bus across the die. It
is a pass-through with no valid, so both stages must load in every cycle.
This power is reported and kept.

The top's free clock tree takes 3.23 mW in 264 cells. It reaches 1,027 registers that no gate stops, across a
die of 2.5 mm. In the tile the tree behind the 42 leaf gates takes 0.76 mW
in 623 cells, and the free part up to those gates takes 0.35 mW in 20 cells
plus 0.14 mW in the gates themselves, although every register of the tile
loads only in an advancing cycle (24.5% of the run) or in reset.

The BIST port takes 2.07 mW while the workload keeps it off for all but its
first table fill. Its 225 registers, 136 of them for write data and mask,
are clocked in every cycle. The sequencer (149 registers, 1.12 mW), the core
port (82, 0.58 mW) and the ring node (130, 0.25 mW) are clocked in every
cycle too, and most of their registers only hold.

The eight SRAMs take 1.74 mW. A second run of the sign-off's power step on
the same database, with the SRAMs' clock pins set to one edge in a hundred
cycles, moved each SRAM by only 0.017 mW. With every other SRAM pin held
still as well, each SRAM fell to its leakage of 0.2 uW. The SRAM power is
therefore that of its data and mask pins, which cost 0.23 pJ a rising and
0.10 pJ a falling transition in the kit's view, as much as a clock edge. Each ring write drove its data to
all eight SRAMs, and the alternating low and high halves flipped all 64
mask pins of each.

The feeder's 28 capture registers take the sample in every cycle, valid or
not, and the testbench drives random data while valid is low.

Not run: the power step at any other corner, and glitch power. The second
power step ran by hand in a scratch folder and is not part of the flow.
