Reset run 02: the clocked table reset as a synchronous clear
===========================================================

Cause
-----

Since run ``reset-01-sram-pins`` the feeder, the sequencer, the BIST port and
the core port took the clocked copy of the core reset on the asynchronous
clear and preset pins of their registers. The copy asserts just after the
``clk_core`` edge at which ``u_core_reset_sync.g_clocked.assert_second``
rises, and the registers' outputs reach the table SRAMs' pins through gates.
The timer leaves the arcs from a clear or preset pin to the output out by
default, and neither the flow nor the sign-off turns them on, so only
recovery and removal were timed at those pins. The path from
``assert_second`` through the reset tree, the clear arcs and the SRAM input
logic to the pins was never timed, and it must settle before the next edge.

The check
---------

``make check-sram-timing`` times every input pin of every table SRAM, the
clocks aside, with ``sta_preset_clear_arcs_enabled`` set, in one flat session
a mode and corner, with each tile linked by its timing view, setup and hold
in every session. It fails on a late pin, a pin without a timed check in
functional mode, a missing SRAM or assertion flop and a table it cannot read,
and it reports the pins that the clocked reset's two flops reach. ``make
test-sram-timing`` shows it failing on a one-SRAM case whose table reset is
made late through 16 delay cells, which it passes with the arcs off, and on a
missing flop, SRAM and netlist. It runs in CI beside the SRAM reset check and
in ``make signoff`` on all seven tops.

On the layouts of run ``reset-01-sram-pins`` (their GDS hashes are those of
that record) it failed on every top, in functional mode at the slow corner
alone. The second assertion flop reached 1,136 SRAM pins in every top, and
the two flops together 1,144::

   session       period  pins  constant  no check  timed  open  scan  late  setup ns  hold ns  reset pins  reset setup  reset hold
   func slow      6.060  2240         8         8   2224     0     0  1100    -3.513    0.425        1144       -3.513       2.417
   func fast      6.060  2240         8         8   2224     0     0     0     2.241    0.118        1144        2.241       0.912
   sram-timing: FAIL, func slow: 1100 of the 1144 SRAM input pins that the clocked reset's flops reach are late, worst setup -3.513 ns at g_pair[2].u_table_pair.g_bank[1].u_sram.u_macro/A_ADDR[0]

That is the grade's top with the clip flag. Through the second assertion
flop alone its worst path launches at 1.772 ns, reaches the ``RESET_B`` of
``u_sequencer.read_address[0]`` at 6.051 ns and ``A_ADDR[0]`` at 10.379 ns,
against 7.103 ns. The check's worst figure also counts paths through
``release_second``, which the timer cannot see are held off by
``assert_second``.

.. list-table::
   :header-rows: 1

   * - Top
     - Late pins
     - Worst setup (ns)
     - From the second assertion flop (ns)
   * - ``geneva_top``
     - 1,010
     - -2.725, pair 3 bank 1 ``A_MEN``
     - -2.379
   * - ``geneva_top_eco``
     - 890
     - -2.049, pair 3 bank 0 ``A_DIN[63]``
     - -1.885, pair 1 bank 1 ``A_DIN[60]``
   * - ``geneva16_top``
     - 1,099
     - -3.723, pair 1 bank 0 ``A_DIN[63]``
     - -3.033
   * - ``geneva16_top_eco``
     - 1,127
     - -5.015, pair 3 bank 1 ``A_ADDR[1]``
     - -3.840
   * - ``geneva16_165_top``
     - 1,130
     - -4.455, pair 1 bank 0 ``A_DIN[3]``
     - -3.492
   * - ``geneva16_165_top_eco``
     - 1,100
     - -3.513, pair 2 bank 1 ``A_ADDR[0]``
     - -3.276
   * - ``geneva8_top``
     - 874
     - -2.205, pair 3 bank 0 ``A_DIN[61]``
     - -1.692

At the fast corner every pin met, and shift mode reaches no pin, since
``scan_mode`` takes the copy from ``rst_core_n``.

Fix
---

The registers of the four units take the clocked copy as a synchronous
clear, through their data inputs, the core port's request and ring-flag
synchronizers included (``geneva_sync`` with ``SYNC_CLEAR``). A core reset
then reaches the SRAM pins only from a ``clk_core`` edge through registers,
which every timing run closes. The units take their reset values one edge
later than before, at the third ``clk_core`` edge after ``rst_core_n`` falls
or the fourth, so the access presented at the second edge is made whole. The
release is unchanged cycle for cycle.

Two structural changes followed from the first layouts:

* Synthesis built the inverse of the copy for the BIST port's return gate
  from logic that read ``rst_core_n`` beside the scan mux, and the
  sign-off's crossing check found the raw reset at the gate and at 64
  ``bist_rdata`` registers in the functional mode. The scan mux is now an
  instantiated kit cell, which synthesis keeps.
* With one mux the copy was a data net of some 250 loads across the die. At
  the 8-target top the repairs built it nine cells deep, a clear path of the
  sequencer missed by 0.918 ns at global route, and the sign-off read
  -1.557 ns on the sequencer's play state. Each unit now has a mux of its
  own, placed by the unit, and the same top met with +0.620 ns at global
  route.

``make check-sram-resets`` now refuses any asynchronous clear or preset in the
SRAM cones. It refused every netlist of run ``reset-01-sram-pins`` (90
registers on the base top), and a new bad input puts the write valid
register's clear pin back on the clocked copy. On every new top it passes::

   sram-resets: registers in the cones           311
   sram-resets: without asynchronous reset       311
   sram-resets: with asynchronous reset          0

Bench
-----

The ``core_reset`` run's BIST cases now keep ``bist_en`` high and drive a
write to a word of its own at each of the first three ``clk_core`` edges after
the fall. The first two are written whole and the third is not written, and
the three words are read back exactly. Every configuration's run saw three of
each. On the previous RTL the run fails on the second edge's word, which that
RTL loses::

   BENCH FAIL: core_reset: core reset on the SRAM pins 5: sram 1 word 187, taken at edge 2 after the fall, holds 422e753d1d05d40e, expected 828cb7381e99e504

and with the clear taken one flop later it fails on the third edge's word::

   BENCH FAIL: core_reset: core reset on the SRAM pins 2: sram 3 word 64, presented at edge 3 after the fall, holds f105826c9b3162df, expected f9b6259e67bbc79f

``make test`` passes 16 of 16 runs in every configuration, the clip flag's
further runs pass, and the four-state check and the SRAM write-pin check
pass.

Layouts
-------

The tiles keep their layouts. Every top was laid out again at eight
threads. Besides the two changes above, three settings came from the sign-off's
slack and electrical checks on the new layouts:

* The 20-target tops take the wire share of 1.2% and the limit repair on the
  extracted wires that the 16-target and grade levels use. The top with the
  DAC range had met with 0.305 ns to spare in the flow and missed by
  0.034 ns at the sign-off, on write data nets to the SRAMs behind
  ``sg13g2_buf_1`` cells with edges of 1.0 to 1.6 ns, and the base top left
  a capture pipe net of 610.7 fF behind a ``sg13g2_buf_2`` whose limit is
  600 fF.
* The grade's nets are held to edges of 0.8 ns in the flow alone. Its top
  had ended the routed repair at -0.082 ns, and the sign-off read
  -0.499 ns on a read address behind a ``sg13g2_buf_1`` and two
  ``sg13g2_inv_1`` on nets of over 200 fF with edges of 1.5 ns. With the
  limit the top met at global route (+0.180 ns) and at the sign-off.
* The 8-target top takes the same edge limit and the limit repair. Its
  first layout with the four muxes met in the flow (+0.375 ns) and missed
  at the sign-off by 0.137 ns on the BIST port's clear net, behind a
  ``sg13g2_buf_1`` on 302.4 fF, over its 300 fF limit.

Sign-off
--------

The levels were signed off with ``signoff run --record`` in the working build,
whose sources are those of commit ``15847a2``, the tiles at three threads
each and the tops beside one another. ``.ci/run`` passed on a clean clone of
that commit in 1,861 s, beside the sign-off runs, and rebuilt every level's
GDS bit for bit. Every level gave SIGNOFF PASS,
in both modes at the slow and fast corners, but the 8-target top, which is
open only on its outline goal::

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

The tops against run ``reset-01-sram-pins``, setup at the slow corner and
hold at the fast corner, functional mode:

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
     - +0.042
     - +0.188
     - +0.078
     - +0.098
     - 41.44
     - 41.23
     - 12,978
   * - ``geneva_top_eco``
     - +0.193
     - +0.452
     - +0.076
     - +0.021
     - 41.04
     - 41.30
     - 12,445
   * - ``geneva16_top``
     - +0.234
     - +0.070
     - +0.080
     - +0.049
     - 40.48
     - 40.32
     - 11,395
   * - ``geneva16_top_eco``
     - +0.197
     - +0.303
     - +0.084
     - +0.086
     - 40.44
     - 40.31
     - 11,709
   * - ``geneva16_165_top``
     - +0.126
     - +0.143
     - +0.063
     - +0.068
     - 42.51
     - 42.91
     - 12,708
   * - ``geneva16_165_top_eco``
     - +0.146
     - +0.110
     - +0.103
     - +0.063
     - 42.55
     - 43.10
     - 12,854
   * - ``geneva8_top``
     - +0.325
     - +0.420
     - +0.128
     - +0.094
     - 34.68
     - 35.24
     - 13,948

The timed endpoints of every top fall by some 440, the recovery and removal
checks of the table units' registers. The hold of the top with the DAC range,
+0.021 ns, is the least of any level. In the flow the edge limit added
about 1,100 cells to the grade's top and 930 to the 8-target top, against
their layouts without it, and those two tops use 0.4 and 0.6 mW more than in
run ``reset-01-sram-pins``.

``make check-sram-timing`` passes on every top, with no SRAM pin behind the
clocked reset's flops. Worst slack at any SRAM input pin, functional mode:

.. list-table::
   :header-rows: 1

   * - Top
     - Setup, slow corner (ns)
     - Hold, fast corner (ns)
   * - ``geneva_top``
     - +0.843
     - +0.114
   * - ``geneva_top_eco``
     - +0.488
     - +0.077
   * - ``geneva16_top``
     - +0.030
     - +0.057
   * - ``geneva16_top_eco``
     - +0.585
     - +0.087
   * - ``geneva16_165_top``
     - +0.551
     - +0.072
   * - ``geneva16_165_top_eco``
     - +0.396
     - +0.067
   * - ``geneva8_top``
     - +0.831
     - +0.097

The check's sessions link the tiles by their timing views and read the flow's
extraction with 12% more capacitance at the slow corner, so its figures are
close to, not equal to, the sign-off's.

Not run
-------

* The hand-off views, the release runs and the kit's whole DRC and
  antenna decks by hand on the new layouts.
* The bench pins the clearing edge in zero-delay simulation only. A first
  flop that resolves late moves the clear to the fourth edge, which the
  specification allows and no run simulates.
* The BIST reset cases now let the reset fall only after the burst's last
  write, where they let it fall at a random point of a burst before, and no
  BIST read is in flight across the fall.
* ``A_BIST_EN`` has no check in the SRAM's library, so the SRAM timing check
  times it only where a path exception reaches it, and it times no port.
* The other tops keep the library's edge limit, since their sign-off met
  without the 0.8 ns limit.
