ECO run 04: the DAC clip flag on both 16-target tops
=====================================================

Release 1.5 adds status bit 25, the sticky DAC clip flag, to release 1.3's
``geneva16_top`` and release 1.4's ``geneva16_165_top`` as a metal-only ECO
on their spare cells (specification, The DAC clip flag). One scripted stage
makes both levels, ``geneva16_top_eco`` and ``geneva16_165_top_eco``, from
the bases of run ``eco-03-clip-bases``, whose four files each
``make check-base-*`` found equal to the record before every attempt. The
runs below were made in the working folder; the release run repeats them
from a clean checkout (run ``release-1.5``).

How the stage works
-------------------

``eco/clip_taps.py`` simulates the base's netlist on 4,096 random register
and port values, most of them at the rounding boundaries of both limits and
at the decisive values of the snapshot counter, the status toggle and the
ring words. Every net equal to a wanted signal or its inverse on every
vector is a candidate: the too-high and too-low conditions of I and Q, plain
or qualified by the fill, the snapshot copy, the status arrival, clear and
reply, the next value of ``dac_valid`` and the reply's bit 25.
``eco/clip_flag.tcl`` then:

* ranks every spare flop as the accumulator by the time that its best taps
  of both channels leave, from the base's slack at each tap's driver less a
  cost of the new wire that grows as the driver is weaker and more loaded,
* builds the event as a NAND of each channel's conditions, an OAI with the
  DAC register's load and a NAND with the kept value, three levels from a
  tap, with an inverter on a tap of the other polarity,
* carries the snapshot copy and ``clip_seen`` between the east strip and the
  core port on three ``buf_4`` each way, holds the held bit by a
  multiplexer with its reset high from a spare inverter, and builds the
  sticky bit and the reply's multiplexer beside the ring node,
* moves the sticky bit's flop to the nearest ``clk_ring`` leaf of the ring
  node's output register, and inserts each flop between the two flops of a
  chain of its own clock that add the least wire, away from synchronizers,
* leaves every spare under a long net or a net with Metal5 wiring, and takes
  no net, reset leaf, scan enable leaf or clock leaf that already has eight
  loads.

A net that only gains loads keeps its wiring, Metal5 included. The routing
session (``eco/clip_route.tcl``) reads the mapped design with every base
wire fixed, and each such net with only its new loads and the base pin
nearest them, so that the router adds a short branch there. A net that
loses a pin (tie-low nets of the used spares, the split scan links, the
sticky flop's old clock leaf, the reply bit's old net) and a net whose
wiring covers a spare pin that the change connects are routed again on
Metal2 to Metal4, and none of them may have Metal5 wiring. The routed nets
and branches are spliced into the base DEF, whose other lines stay as they
were, and the result is finished like any routed layout.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``geneva16_top_eco``
     - ``geneva16_165_top_eco``
   * - Spare cells used, flops among them
     - 22, 3
     - 23, 3
   * - Base nets routed again, of them over a spare pin
     - 27, 4
     - 24, 2
   * - Base nets kept with a branch added
     - 14
     - 15
   * - New nets
     - 22
     - 23
   * - Accumulator, and its estimate of time left at the taps
     - ``spare_38_sdfrbpq_1_0``, 0.270 ns
     - ``spare_38_sdfrbpq_1_0``, 0.150 ns
   * - Sticky flop's new ``clk_ring`` leaf
     - ``clknet_leaf_8_clk_ring``, 8.5 um away
     - ``clknet_leaf_4_clk_ring``, 132.6 um away
   * - Chains joined (flops after the ECO)
     - 17 (349), 19 (348), 20 (133)
     - 17 (349), 19 (348), 20 (133)

The taps and their drivers' setup slack in the base, from the stage's log
(the flow's own extraction):

.. list-table::
   :header-rows: 1

   * - Signal
     - ``geneva16_top_eco``
     - ``geneva16_165_top_eco``
   * - I too high, I too low
     - ``net5172`` (low, +0.772), ``net4288`` (+0.544)
     - ``net4164`` (low, +0.458), ``net5407`` (+0.434)
   * - Q too high, Q too low
     - ``net5160`` (low, +0.676), ``net5167`` (low, +0.805)
     - ``net4494`` (low, +0.585), ``net5424`` (+0.560)
   * - DAC register's load, snapshot copy
     - ``_04090_``, ``_01786_``
     - ``_04345_``, ``_00770_``
   * - status clear (low), arrival, reply select
     - ``_03821_``, ``net2769``, ``net2796``
     - ``_04078_``, ``_01762_``, ``net2191``

The spare modules of each cell are in the specification's table; the
stage's log (``logs/eco.log`` of each level) gives every cell with its
distance.

Attempts
--------

The adopted stage is the last of six well-founded changes, each judged at
the finish stage's timing or at the sign-off's:

.. list-table::
   :header-rows: 1

   * - Attempt
     - Result
     - Cause, and what followed
   * - Four NANDs on the nearest module, taps routed again
     - a base DAC path at -0.018 ns (flow)
     - An ``inv_1`` tap in pair 2's strip drove 0.139 pF to a module 450 um
       away. Taps were then chosen by slack and drive strength.
   * - The same, routed with every other net held
     - no access point (``DRT-0073``) for spare pins; with a 0.5 um halo on
       Metal1 to Metal3, 87 nets routed again and two shorts left
     - The nets over the used pins are routed again with a 0.2 um halo on
       Metal1 and Metal2, and a spare under a long net is left.
   * - Two multiplexers in series, accumulator placed by estimate
     - -0.081 to -0.577 ns (1.3), -0.504 to -2.679 ns (1.4), flow
     - ``mux2_1`` took 0.34 to 0.44 ns a stage and the cells were spread;
       in release 1.4 the west placement lay in a crowded mouth. The NAND
       and OAI structure of three levels followed.
   * - NAND and OAI, taps qualified by the fill
     - sign-off setup +0.056 and +0.068 ns, frozen check failed: Via4 gone
       on six and two tapped nets
     - The stage's own test of Metal5 wiring returned from inside its loop
       and never found a net; it was corrected.
   * - No tapped net with Metal5 wiring
     - estimates of -0.421 and -0.089 ns, and shorts in the west
     - The stage-11 conditions reach the east strip only on Metal5. Tapped
       nets then keep their wiring, fixed for the router, with a branch.
   * - Fixed wiring with branches
     - sign-off -0.203 ns (1.3), +0.032 ns (1.4)
     - The branches ran from where each net's tree starts, 350 to 530 um
       along the net. The router then saw each net with only its new loads
       and their nearest base pin, spares under short clock nets became
       usable, and a tap's cost grew with its driver's slew.

The adopted run gave, in the finish stage's timing, +0.270 ns (1.3) and
+0.185 ns (1.4) of setup and +0.103 and +0.100 ns of hold, with no router
violation in the check of the spliced layout.

Sign-off
--------

``make signoff-*`` in the working folder, then a run with ``--record``,
gave SIGNOFF PASS at both levels, every check passing but ``record`` before
the figures were recorded, and all of them after::

   PASS  frozen       10 of 10 items passed
         note: clock_tree: frozen.except allows 1 changes
   PASS  slack        45 of 45 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          6 of 6 items passed
   PASS  crossings    7 of 7 items passed
   PASS  mutants      2 of 2 items passed
   SIGNOFF PASS geneva16_top_eco: 31 passed; not applicable: rebuilt, faults, record
   SIGNOFF PASS geneva16_165_top_eco: 31 passed; not applicable: rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3
     - ``geneva16_top_eco``
     - Release 1.4
     - ``geneva16_165_top_eco``
   * - Setup, slow corner (ns)
     - +0.255
     - +0.034
     - +0.212
     - +0.042
   * - Hold, fast corner (ns)
     - +0.085
     - +0.085
     - +0.096
     - +0.096
   * - Power on the workload (mW)
     - 40.54
     - 40.54
     - 42.40
     - 42.40
   * - Static drop, worst rail
     - 0.54%
     - 0.54%
     - 0.79%
     - 0.79%
   * - Cells added, removed, resized, moved (frozen check)
     -
     - 0, 0, 0, 0
     -
     - 0, 0, 0, 0
   * - Nets whose wiring changed (frozen check)
     -
     - 63
     -
     - 61

Timing path by path
-------------------

The worst setup path of each ECO level ends on the accumulator: from
``u_combiner.west_sum_i[6]`` through the I too-low tap ``net4288`` to
``spare_38_sdfrbpq_1_0`` D at +0.034 ns (1.3), and from
``u_combiner.east_sum_i[1]`` through ``net5407`` at +0.042 ns (1.4). The
base's worst path, the saturation into ``dac_i``, reads in each ECO:

.. list-table::
   :header-rows: 1

   * - Path, slow corner, sign-off
     - Base
     - ECO
   * - 1.3: ``west_sum_i[6]`` to ``dac_i[10]``, the base's worst
     - +0.255
     - +0.256
   * - 1.3: ``west_sum_i[6]`` to ``dac_i[12]``, the ECO's worst into the DAC
     - +0.318
     - +0.105
   * - 1.3: ``west_sum_q[0]`` to ``dac_q[0]``
     - +0.289
     - +0.257
   * - 1.4: ``east_sum_i[1]`` to ``dac_i[11]``, the base's worst
     - +0.212
     - +0.207

The base's figure for ``dac_i[12]``, outside the sign-off's report of its
worst paths, is the slack at that register's D pin with the flow's
constraints and the sign-off's parasitics, which read +0.104 ns in the ECO
against the sign-off's +0.105 ns. The I too-low tap ``net4288`` of release
1.3's top feeds that bit, so its branch costs the bit 0.21 ns. In release
1.4's top the base's worst path reads 5 ps less.

``make paths-geneva16_top_eco`` and ``make paths-geneva16_165_top_eco``
report each tapped net and each new register at both corners, with the
flow's constraints and the sign-off's parasitics of the base and of the
ECO. The slow corner's figures of the saturation taps (worst setup slack
through the tap's driver, new paths included):

.. list-table::
   :header-rows: 1

   * - Tap
     - Base
     - ECO
   * - 1.3: ``net5172``, ``net4288``, ``net5160``, ``net5167``
     - +0.584, +0.318, +0.565, +0.657
     - +0.128, +0.033, +0.357, +0.356
   * - 1.4: ``net4164``, ``net5407``, ``net4494``, ``net5424``
     - +0.396, +0.290, +0.530, +0.511
     - +0.166, +0.041, +0.444, +0.457

At the fast corner the new registers' worst hold is +0.165 ns at the
accumulator's scan input (1.3) and +0.170 ns (1.4), and the moved sticky
flop's +0.180 and +0.196 ns at its scan input and +0.441 and +0.523 ns at
its data input. The sign-off's hold checks in both modes passed.

Not run or not checked
----------------------

* The project's checks of both ECO levels (``make checks-clip``) and the
  kit's DRC decks are reported in the release record and in run
  ``drc-05-kit-deck-clip``.
* The stage's estimate of time left at the taps is a ranking figure; it
  read 0.270 and 0.150 ns where sign-off gave +0.034 and +0.042 ns.
* Clock nets were routed again where their wiring covered a used spare pin:
  ``clknet_leaf_1__00737_`` at both levels and ``clknet_leaf_2_clk_ring``
  in release 1.3's. The clock trees' cells, places and sinks are unchanged
  but for the moved sticky flop, and the clock tree check gave the bases'
  insertion and skew.
* The output port net ``dac_q[10]`` of release 1.4's top covered a used
  spare pin and was routed again; its port budget holds at sign-off.
