Release 1.0: clean build, sign-off and hand-off
=================================================

Commit ``1ec5eb1`` was cloned into an empty folder, with ``build/`` a link
to an empty folder, and built with::

   make signoff THREADS=8 SIGNOFF_FLAGS=--record
   make handoff THREADS=8
   signoff run signoff/geneva_tile.toml --release -j 10 --out build/signoff-run/geneva_tile-release
   signoff run signoff/geneva_top.toml --release -j 12 --out build/signoff-run/geneva_top-release

``make signoff`` took 16 min 14 s, ``make handoff`` 1 min 18 s and the two
release runs 4 and 5.5 min. Both final DEFs are identical to those of runs
``tile-03-tall`` and ``top-10-goal``, built in the working folder at the same
thread count. The sign-off runs recorded their figures in
``runs/signoff.csv`` (committed as written), which is the only file that the
run changed, so the hand-off manifest names the commit "with uncommitted
changes".

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - Run
     - ``geneva_tile``
     - ``geneva_top``
   * - ``make signoff``
     - SIGNOFF PASS, 28 checks passed
     - SIGNOFF PASS, 30 checks passed
   * - ``signoff run --release``
     - SIGNOFF PASS, 29 checks passed
     - SIGNOFF PASS, 31 checks passed

The tile's release run noted that the kit's extra DRC rules were not run,
since the release holds over 10,000 cells, and every DRC run noted that
density was not checked. The block holds no fill, and the chip's fill must
bring it within the kit's density rules (integration notes).

The release runs' verdict lines, as printed::

   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  design       14 of 14 items passed, 1 s
   PASS  size         2 of 2 items passed, 4 s
   N/A   macros       the layout holds no macro
   PASS  placement    3 of 3 items passed, 9 s
   PASS  structure    6 of 6 items passed, 18 s
   PASS  grid         7 of 7 items passed, 19 s
   PASS  antenna      1 of 1 items passed, 20 s
   PASS  crossings    2 of 2 items passed, 28 s
   PASS  parasitics   3 of 3 items passed, 45 s
   PASS  corners      12 of 12 items passed, 46 s
   PASS  electrical   19 of 19 items passed, 46 s
   PASS  slack        42 of 42 items passed, 46 s
   PASS  equiv        5 of 5 items passed, 72 s
   PASS  bench        15 of 15 items passed, 135 s
   PASS  constrained  19 of 19 items passed, 155 s
   PASS  clocks       10 of 10 items passed, 155 s
   PASS  exceptions   3 of 3 items passed, 155 s
   PASS  sdc          20 of 20 items passed, 155 s
   PASS  routing      6 of 6 items passed, 162 s
   PASS  coverage     3 of 3 items passed, 180 s
   PASS  lvs          9 of 9 items passed, 185 s
   PASS  gatesim      24 of 24 items passed, 188 s
   PASS  drc          3 of 3 items passed, 195 s
           note: the kit's extra rules were not run: this is a release of over 10
           note: density was not checked
   PASS  mutants      2 of 2 items passed, 199 s
   PASS  power        3 of 3 items passed, 227 s
   PASS  rtl          6 of 6 items passed, 232 s
   PASS  ir           2 of 2 items passed, 249 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS geneva_tile: 29 passed; not applicable: frozen, macros, rebuilt,

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  size         2 of 2 items passed, 1 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  structure    6 of 6 items passed, 4 s
   PASS  placement    3 of 3 items passed, 6 s
   PASS  antenna      1 of 1 items passed, 16 s
   PASS  grid         7 of 7 items passed, 21 s
   PASS  parasitics   3 of 3 items passed, 26 s
   PASS  corners      12 of 12 items passed, 28 s
   PASS  crossings    6 of 6 items passed, 28 s
   PASS  slack        45 of 45 items passed, 28 s
   PASS  electrical   19 of 19 items passed, 29 s
   PASS  clocks       16 of 16 items passed, 59 s
   PASS  constrained  19 of 19 items passed, 59 s
   PASS  exceptions   3 of 3 items passed, 60 s
   PASS  sdc          21 of 21 items passed, 60 s
   PASS  rtl          6 of 6 items passed, 78 s
   PASS  equiv        6 of 6 items passed, 81 s
   PASS  bench        16 of 16 items passed, 110 s
   PASS  coverage     3 of 3 items passed, 161 s
   PASS  power        4 of 4 items passed, 166 s
   PASS  macros       11 of 11 items passed, 171 s
   PASS  gatesim      24 of 24 items passed, 188 s
   PASS  lvs          11 of 11 items passed, 193 s
   PASS  ir           2 of 2 items passed, 212 s
   PASS  routing      6 of 6 items passed, 246 s
   PASS  mutants      2 of 2 items passed, 262 s
   PASS  drc          3 of 3 items passed, 326 s
           note: density was not checked
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        6 of 6 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS geneva_top: 31 passed; not applicable: frozen, rebuilt, faults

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
     - +0.299
     - +0.095, an SRAM read into pair 2's read register
   * - Hold, fast (ns)
     - +0.077
     - +0.072
   * - Setup, shift, slow (ns)
     - +43.63
     - +4.80
   * - Static IR drop, VDD and VSS
     - 0.057%, 0.032%
     - 0.145%, 0.134%
   * - Power (mW)
     - 7.64
     - 48.30, the tiles included
   * - Cell area (um2)
     - 299,683
     - 176,545
   * - Synthesized cells
     - 19,987
     - 4,742

The project's own checks ran at the end of ``make signoff``::

   flat-timing: PASS      advance +1.450, strobe +0.267, sample +3.153, mixer +0.328 ns setup; hold +0.137 ns
   clock-tree: PASS       insertion 2.065 ns slow, 0.831 ns fast; tile skew 0.097 ns slow, 0.063 ns fast
   utilization: OPEN      tile 69.7%, top 28.6% (pending, geneva_top-utilization)
   floorplan-targets: OPEN, every miss is on the pending list
   scan shift: PASS, 21 chains, longest 425 flops, 64 bits each
   ci-gate: PASS
   abstract-antennas: PASS, tile level and top level
   compare-views: PASS
   XCHECK PASS

The tile's views against flat timing at the top (``make compare-views``),
largest difference by arc class, in ns, positive where the view promises
slack that the netlist lacks:

.. list-table::
   :header-rows: 1

   * - Arc class
     - Tile alone
     - Flat at the top
   * - Input setup
     - +0.024 (``sample_q[2]``)
     - -0.090 (``u_tile2/scan_in[2]``), optimism at most +0.022
   * - Input hold
     - -0.027 (``advance``)
     - +0.077 (``u_tile0/scan_in[3]``), +0.004 at the fast corner
   * - Reset recovery and removal
     - -0.173 and -0.025
     - -0.171 and -0.024
   * - Clock-to-output, late
     - -0.027 (``out_i[0]``)
     - +0.077 (``u_tile2/scan_out[3]``)
   * - Clock-to-output, early
     - +0.024 (``out_i[1]``)
     - -0.156 (``u_tile1/scan_out[0]``), optimism at most +0.011
   * - Clock latency, late and early
     - -0.021 and +0.067
     - -0.023 and +0.064
   * - Combinational arcs
     - none
     - none

The stricter copy of the kit's antenna deck, which counts no protection
diode, was run by hand over this run's top GDS (KLayout, six minutes, the
same copy as in run ``top-05-signoff``). Its report holds 31 rule categories
and no violation. It is not part of ``make signoff``. No layout at any size
other than S = 5 was built.
