Reset run 01: the core reset at the SRAM pins
=============================================

Cause
-----

The synchronized core reset asserts as soon as ``rst_core_n`` falls, and it
cleared the sequencer's write and read registers, the BIST port registers,
the feeder's advance and the core port's command registers. The SRAMs' pins
follow those registers through gates alone, so with a ring write on the pins
and the reset 300 ps before the edge that samples them, every pin group of
that SRAM moved between ``clk_core`` edges, inside its setup and hold window.
A register whose input was cleared so close to its own edge could also take
a wrong value and pass it to the pins a cycle later.

Fix
---

``u_core_reset_sync`` gives a second copy of the core reset, ``table_rst_n``,
the synchronized reset ORed with the inverse of two flops that take the
assertion and that the synchronized reset clears. It asserts only just after
a ``clk_core`` edge, the second or third after ``rst_core_n`` falls, and
releases on the synchronized reset's edge, so that every unit leaves reset
on the same edge as before. The feeder, the sequencer, the BIST port and the
core port take it. Every register behind an SRAM input pin is then on it or
has no reset (``make check-sram-resets``)::

   sram-resets: registers in the cones           311
   sram-resets: on the clocked reset             90
   sram-resets: without reset                    221
   sram-resets: offenders                        0

A first form made the second assertion flop from the release chain's first
flop, which the sign-off's crossing check refused::

   fail reset/rst_core_n: rst_core_n to u_core_reset_sync.release_first: stage 1 of 2 (u_core_reset_sync.release_first) must feed one flip-flop of its own clock and nothing else

The sequencer's assertions are held off by the synchronized reset as well,
since from a random start the clocked copy takes the sequencer only at the
second edge of a power-up, and three random starts of ``make test`` failed
them.

Tests
-----

Every SRAM macro of the testbench carries a check that fails the run when
one of its input pins, the clocks aside, changes at any other time than a
rising edge of its clock. The ``core_reset`` run adds nine core resets with a
ring write, a table load or a BIST access on the pins, each once within
50 ps after an edge, once within 50 ps before one and once anywhere in the
cycle, and then reads back every table word that the model knows. On release
1.5's RTL the ``core_reset``, ``ring_reset`` and ``races`` runs fail, the
first with::

   BENCH FAIL: sram edges: geneva_tb.dut.g_pair[0].u_table_pair.g_bank[0].u_sram.u_macro.u_sram_edges: A_ADDR=0 at 8946.110 ns, 0.988 ns after the rise of A_CLK at 8945.122 ns
   BENCH FAIL: core_reset: bist_rdata 0000000000000000, expected 5474426a916cc6ae from the read at edge 9354

With the fix every run of ``make test`` passes, 16 in each configuration,
and the ``core_reset`` run sees 14,926 edges and no miss at each SRAM. The
sign-off's bench refuses a check bound into the design, so its own
``core_reset`` run relies on the read-back. The SRAM reset check refused
every released netlist (90 offenders each) and each of its bad inputs
(``make test-sram-resets``).

The project's check of the SRAMs' write pins (``make check-sram-pins``)
judged every edge from the first, and in a clean build every run failed on
the unknown pins of the two edges before the clocked reset takes the
sequencer. It now starts at the first edge that finds the write enable known,
and its three bad inputs are still caught, each by its own fault.

Layouts
-------

The tiles keep their released layouts, whose DEF and GDS rebuilt bit for
bit. Every top was laid out again at eight threads, the tops with the DAC
range and the clip flag through the top's flow from their own sources, since
the ECOs of releases 1.2 and 1.5 could not be made again on the new bases:
the range's ECO met a hold buffer between the DAC register and its port
buffer, shut-in spare pins and then 15 shorts, and the flag's ECO found no
net for the Q too-high condition and then left 38 shorts. Closure took four
changes, each from a path or a report of the run before it:

* The clip event is registered in the combiner, as at 8 targets (D-34). Taken
  straight from the sums, it ended the grade's top with the flag at
  -0.168 ns into the DAC register, and registered at +0.153 ns, both at the
  flow's nominal extraction.
* The grade's routed repair gives a clock buffer with an edge slower than
  0.4 ns the next stronger size. The tree had left a ``sg13g2_buf_2`` on
  208 fF with a 0.66 ns edge, which made u_tile1's strobe register 0.4 ns
  late, and flat timing read -0.016 ns; with a ``sg13g2_buf_4`` it reads
  +0.287 ns. A weight of 20% of area for 1% of the period in the routed
  repair, and a repair margin of 0.2 ns, had been tried first: the first
  ended at -0.130 ns and the second left the miss as it was.
* The 20-target tops put an antenna diode beside each of the tiles' 103
  signal inputs, since the tile of releases 1.0 to 1.2 has none and the
  sign-off counts the tile's own wire behind a pin: the first layouts broke
  the rule at ``load_word[53]`` (ratio 300.75 on Metal3) and
  ``load_word[15]`` (221.01 on Metal4). With the diodes the router left one
  Metal5 short at the top with the DAC range, so the 20-target level routes
  a shorted net again from new global routes.
* The 20-target tops hang each pair's SRAM clocks on a buffer fed from the
  capture gate's clock, as the derivative does, since the read of pair 1
  into ``pair_data[62]`` missed by 0.046 ns at the sign-off.

Sign-off
--------

The levels were signed off with ``signoff run --record`` in the working build
at commit ``65d0635``, the tiles at four threads each and the tops beside one
another. The 16-target, grade and 8-target layouts were built again at eight
threads from that commit and kept their DEF and GDS bit for bit. Every level
gave SIGNOFF PASS, in both modes at the slow and fast corners, but the
8-target top, which is open only on its outline goal::

   SIGNOFF PASS geneva_tile: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record
   SIGNOFF PASS geneva_top: 30 passed; not applicable: frozen, rebuilt, faults, record
   SIGNOFF PASS geneva_top_eco: 30 passed; not applicable: frozen, rebuilt, faults, record
   SIGNOFF PASS geneva16_tile: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record
   SIGNOFF PASS geneva16_top: 30 passed; not applicable: frozen, rebuilt, faults, record
   SIGNOFF PASS geneva16_top_eco: 30 passed; not applicable: frozen, rebuilt, faults, record
   SIGNOFF PASS geneva16_165_tile: 27 passed; not applicable: frozen, macros, rebuilt, levels, goals, faults, record
   SIGNOFF PASS geneva16_165_top: 30 passed; not applicable: frozen, rebuilt, faults, record
   SIGNOFF PASS geneva16_165_top_eco: 30 passed; not applicable: frozen, rebuilt, faults, record
   SIGNOFF PASS geneva8_tile: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record
   SIGNOFF OPEN geneva8_top (not signed off): 29 passed; open: goals; not applicable: frozen, rebuilt, faults, record

The tops against their last sign-off before this change (releases 1.2 to
1.5, and run ``geneva8-03-first-pass`` for the 8-target top), setup at the
slow corner and hold at the fast corner:

.. list-table::
   :header-rows: 1

   * - Top
     - Setup, before (ns)
     - Setup, now
     - Hold, before
     - Hold, now
     - Power, before (mW)
     - Power, now
     - Placed cells, now
   * - ``geneva_top``
     - +0.056
     - +0.042
     - +0.078
     - +0.078
     - 41.13
     - 41.44
     - 12,768
   * - ``geneva_top_eco``
     - +0.046
     - +0.193
     - +0.078
     - +0.076
     - 41.15
     - 41.04
     - 12,316
   * - ``geneva16_top``
     - +0.255
     - +0.234
     - +0.085
     - +0.080
     - 40.54
     - 40.48
     - 11,839
   * - ``geneva16_top_eco``
     - +0.034
     - +0.197
     - +0.085
     - +0.084
     - 40.54
     - 40.44
     - 11,813
   * - ``geneva16_165_top``
     - +0.212
     - +0.126
     - +0.096
     - +0.063
     - 42.40
     - 42.51
     - 11,877
   * - ``geneva16_165_top_eco``
     - +0.042
     - +0.146
     - +0.096
     - +0.103
     - 42.40
     - 42.55
     - 11,921
   * - ``geneva8_top``
     - +0.476
     - +0.325
     - +0.094
     - +0.128
     - 34.71
     - 34.68
     - 12,917

The tops with the clip flag gain most, since release 1.5's worst paths were
the flag's own logic on spare cells (run ``eco-04-clip-flag``). The grade's
top has 0.086 ns less setup slack than at release 1.4, on the combiner's
path into ``dac_q[5]``, and the 20-target base's worst path is the
``bist_write`` input into the BIST port register, at +0.042 ns.

CI (``.ci/run``) passed on a clean clone of commit ``3df5616`` in 1,439 s,
and its build gave the GDS of every level bit for bit as the signed-off one
(tops ``aeea7075...``, ``79dee93b...``, ``ac1a9387...``, ``3ec5b35c...``,
``4797dd22...``, ``bb4cd7b8...`` and ``9a0cc32b...`` in the order of the
table above).

Not run
-------

The hand-off views of the current sources, their release runs and the kit's
whole DRC deck and antenna decks by hand were not run. No mutant draw beyond
the sign-off's own was made of the reset logic. The SRAM edge check runs in
``make test`` and CI, not in the sign-off's bench.
