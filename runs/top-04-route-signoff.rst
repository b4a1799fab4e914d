Top run 04: routing, repair on the routed design and sign-off
=============================================================

With no global-routing overflow and functional setup at +0.20 ns on the
global routes, the top was routed. The router left 0 violations and
``check_antennas`` found none. Timed in each mode on its extraction, with the
capacitance spread of each corner, the first routed layout missed hold at the
fast corner by 0.018 ns (TNS -0.037 ns) on the BIST mask pins of pair 3's
SRAMs, whose BIST registers stand a short way from them.

A stage of repair on the routed design (``flow/top/eco.tcl``, database
``9_eco``) now sits between detailed routing and the final database. It
takes the fillers out, repairs setup, hold and the slew and load limits on
the extracted wires, routes the changed nets again, places the fillers back
and joins their supplies. On that layout it took functional hold at the fast
corner from -0.018 to +0.114 ns.

The sign-off of timing and layout then found three faults, one at a time, each
mended in the flow rather than by hand:

.. list-table::
   :header-rows: 1

   * - Sign-off run
     - Failing item
     - Cause
     - Change
   * - ``top-tl``
     - fanout, ``clk_ring`` 28 (at most 8)
     - the ring clock's port drove every leaf of its tree
     - ``set_max_fanout 8`` for the top's tree builder (run top-03)
   * - ``top-tl3``
     - port buffer missing on ``rst_core_n``
     - timing repair put the tile reset multiplexer on the port's net
     - port buffers kept by the later repairs, set before the top's placement
       (``keep_port_buffers``)
   * - ``top-tl4``
     - capacitance, one buffer at 308.9 fF (at most 300) at the slow corner
     - the flow extracts at nominal wires, which the slow corner reads 12% higher
     - a 15% margin on slew and load in the last repair before routing and
       in the routed repair

Run ``top-tl3`` followed a clean-up of the floorplan script, which had
created the two channel blockages twice; that moved the placement enough to
show the port fault. ``top-tl2``, on the layout before that clean-up, had
passed all 15 checks it ran.

On the final layout the routed repair read hold at +0.079 ns on nominal
wires with both corners loaded, added 346 hold buffers, re-routed 499 nets
(150 router violations in the first pass, 0 at the end) and left hold at
+0.109 ns. A second round changed nothing. Its incremental global route
reported no overflow.

.. list-table::
   :header-rows: 1

   * - Final layout, each mode on its own extraction
     - Functional setup, slow
     - Functional hold, fast
     - Shift setup, slow
     - Shift hold, fast
   * - flow (``make timing-top``)
     - +0.238
     - +0.125
     - +5.064
     - +0.125
   * - sign-off ``top-tl5``
     - +0.237
     - +0.105
     - +5.052
     - +0.134

``top-tl5`` passed all 15 checks of timing and layout::

   PASS  electrical   19 of 19 items passed
   PASS  slack        45 of 45 items passed
   PASS  routing      6 of 6 items passed
   figures: cell_area_um2=1.7593e+05 setup_slack_ns=0.23677 hold_slack_ns=0.10491

The worst setup path is the SRAM read of pair 1 into its pair read
register, and the worst hold path a BIST mask bit into pair 3's bank A.

The full sign-off of the final layout (``geneva_top``) ended in SIGNOFF FAIL
with 26 checks passed, DRC with the extra rules among them (2166 s)::

   FAIL  design   fail macros: 1 macros of the RTL are missing from "macros": geneva_tile
   FAIL  gatesim  fail synth/test=workload: fails from seed2: ... dac mismatch at core edge 1276
                  fail final/test=workload: fails from seed1: ... dac mismatch at core edge 1276
   ERROR lvs      error inside/geneva_tile: nothing shows that this macro is clean
   FAIL  levels   fail geneva_tile: no run of its own has judged this GDS
   ERROR record   error run: runs/signoff.csv has no row for geneva_top

The design description lists only the SRAM among its macros, not
``geneva_tile``. ``lvs`` and ``levels`` wait for the tile's own sign-off on
its present GDS, which waits for the tile's testbench; the top's
configuration now names where ``make signoff-tile`` writes that report. Both
netlists fail the workload only from some random start states, at the same
core edge, where the reference model expects a zero result;
the RTL run of the testbench passes. The first full run (``geneva_top-1``, on
the layout of ``top-tl2``) failed the same five checks, the routed netlist
then passing all four starts. None of these is a fault of the top's layout,
and none was worked around here. The gate-level failure was not traced to a
register.
