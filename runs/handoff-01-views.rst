Hand-off run 01: views of both levels
=====================================

The hand-off views were rebuilt with ``make handoff`` from the final routed
databases of the layouts signed off in tile run 02 and top run 05, and the
tile's timing views were compared with the tile's own timing and with flat
timing at the top (``make compare-views``). No stage of either layout was
redone.

Before this run the hand-off copied ``final.gds``, ``final.v`` and the
nominal ``final.spef`` of each level, and the two constraint files as they
stand in ``constraints/``. Those files source the sign-off's own Tcl file for
the mean clock arrival, so no other timer could read them. They are now written
back by the timer from the final database, with the reference register pin
of every port budget named, and each written file is timed again and must
give the worst slacks of its source::

   geneva_tile func:  setup 0.1204 hold 0.2399
   geneva_tile shift: setup 43.4534 hold 0.2399
   geneva_top func:   setup 0.1883 hold 0.2640
   geneva_top shift:  setup 5.4632 hold 0.2640

A copy with the setup uncertainty raised by 0.1 ns was refused by the same
comparison.

.. list-table::
   :header-rows: 1

   * - Item
     - Before
     - After
   * - File names
     - ``final.*`` in each level's folder
     - the level's name, so that both folders can be merged
   * - Parasitics
     - one nominal SPEF a level
     - slow, typical and fast, each the one its timing view was timed on
   * - Constraints
     - need the sign-off's Tcl file
     - written back by the timer and checked against the source
   * - Supply straps and figures
     - none
     - ``LEVEL.straps`` and ``LEVEL.figures`` from the abstract, pin order
       and views
   * - Manifest
     - none
     - ``MANIFEST``, with the commit and the SHA-256 of 28 files

Timing views and extraction
---------------------------

Each view is written by a session of its own: ``views.tcl`` reads a single
corner's Liberty files without defining corners, and each log lists one
standard-cell library only. ``make compare-views`` now checks what such a
session must give. Each file states its own corner's voltage and temperature,
and every clock-to-output arc of both levels is fastest in the fast view. The
slowest arc of each level:

.. list-table::
   :header-rows: 1

   * - Arc (late)
     - Slow
     - Typical
     - Fast
   * - ``geneva_tile`` ``scan_out[1]`` (ns)
     - 1.687
     - 1.029
     - 0.659
   * - ``geneva_top`` ``scan_out[5]`` (ns)
     - 3.564
     - 2.138
     - 1.334

The flow extracts each level once, with the kit's pattern rules for OpenRCX,
which have no corners. The slow and fast SPEF are that extraction with its
capacitance scaled by 1.12 and 0.88 and its resistance unchanged, as the
sign-off times the block. The kit's other rule sets (min, nom and max)
were tried on the tile with ``make extraction-rules``::

   extraction                                   nets    C (pF)  R (kohm)  C ratio  R ratio
   build/geneva_tile/final.spef                22216     109.9     612.8     1.00     1.00
   build/geneva_tile/extraction/min.spef       22216     246.5     564.8     2.24     0.92
   build/geneva_tile/extraction/nom.spef       22216     281.6     615.8     2.56     1.00
   build/geneva_tile/extraction/max.spef       22216     314.2     666.7     2.86     1.09

Their capacitance is more than twice that of the pattern rules even at the
minimum, and no timing of the block was closed on them, so they are not
handed off.

Views against the tile's own timing and flat timing
---------------------------------------------------

The tile's routed netlist and its view were timed under the tile's own
functional constraints at each corner, and the top was timed with the tile
netlists under each instance and again with the tile views, at the slow and
fast corners (the flat check has no typical corner). A positive difference is
slack that the view promises and the netlist does not have. The largest
difference of each class at each corner, in ns:

.. list-table::
   :header-rows: 1

   * - Arc class
     - Tile, slow
     - Tile, typical
     - Tile, fast
     - Flat top, slow
     - Flat top, fast
   * - Input setup
     - +0.015
     - +0.013
     - +0.011
     - -0.062
     - -0.025
   * - Input hold
     - -0.017
     - -0.015
     - -0.012
     - +0.054
     - +0.021
   * - Reset recovery (``rst_core_n``)
     - -0.215
     - -0.096
     - -0.050
     - -0.214
     - -0.054
   * - Reset removal
     - -0.016
     - -0.014
     - -0.012
     - -0.012
     - -0.007
   * - Clock-to-output, late
     - -0.019
     - -0.015
     - -0.013
     - +0.055
     - +0.022
   * - Clock-to-output, early
     - +0.015
     - +0.013
     - +0.011
     - -0.099
     - -0.048
   * - Clock latency, late
     - -0.028
     - -0.014
     - -0.007
     - -0.032
     - -0.011
   * - Clock latency, early
     - +0.055
     - +0.038
     - +0.027
     - +0.050
     - +0.023

Neither view has a combinational arc. Against the tile alone the view is
within 19 ps on every port but the reset, with a near-constant offset of
opposite sign for setup and hold. The view models the reset's recovery check
as a setup check and is 50 to 215 ps pessimistic there. At the top the
functional tile pins (``advance``, ``strobe``, ``sample_*``, ``load_*``,
``out_*``) agree with flat timing within 14 ps at both corners, and every
larger difference is on a scan port (``scan_in``, ``scan_out``) or on the
reset. Why the scan ports differ more was not
isolated.

The check judges each class where it binds, setup at slow and hold at fast,
and allows the clock uncertainty of that check (0.2 and 0.05 ns). The worst
optimism is +0.055 ns for late clock-to-output at slow (``scan_out[2]`` of
``u_tile3``) and +0.022 ns for input hold at fast (``scan_in[0]`` of
``u_tile1``)::

   against class                    cases  largest   corner  at                       optimism  corner  at
   top     input hold                 808   +0.054     slow  u_tile3/scan_in[2]         +0.022    fast  u_tile1/scan_in[0]
   top     clock-to-output, late      432   +0.055     slow  u_tile3/scan_out[2]        +0.055    slow  u_tile3/scan_out[2]
   compare-views: PASS

``make test-checks`` saw the comparison fail on a set of views whose fast
file carries the slow clock-to-output, as a session with both corners loaded
writes it: the order check refused it, and the fast hold classes were
0.251 ns optimistic against both references.

Not checked
-----------

* The comparison covers the functional mode only. Shift mode is timed by the
  sign-off and the flat check.
* The typical view is compared with the tile alone, not with flat timing.
* The top's own views were checked for corner and clock-to-output order, but
  not compared with the top's netlist, which has no level above it here.
* The extraction corners scale capacitance only. Resistance is the same at
  every corner, as in the sign-off.
