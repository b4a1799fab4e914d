Hand-off run 04: the reset arc of the tile's views
==================================================

In shift mode the top bounds the paths from its reset ports by a 25 ns
maximum delay that ignores clock latency (run ``handoff-03-shift-mode``).
Through the tile's slow view that bound reads 0.738 ns optimistic at the
20-target tile and 0.941 ns at the derivative. This run traces both figures.
``make compare-views CHECK_TOP=build/geneva_top_eco`` and ``make
CONFIG=geneva16 compare-views`` were run on the layouts and views of the
clean sign-off of commit ``0575324`` (run ``geneva16-01-first-pass``), and
nothing was rebuilt. The worst paths through ``u_tile3/rst_core_n`` were then
reported flat and through the view in one session each, at the slow and fast
corners. Each tile was also timed alone from ``rst_core_n`` to every check
that it reaches, in the session that writes the views (the views'
constraints, ``scan_en`` free, the corner's capacitance spread).

The comparison repeats the figures of the clean run, the 20-target tile's
line first::

   top-shift reset recovery               8   +0.738     slow  u_tile3/rst_core_n         +0.738    slow  u_tile3/rst_core_n
   top-shift reset recovery               8   +0.941     slow  u_tile3/rst_core_n         +0.941    slow  u_tile3/rst_core_n

Cause
-----

The tile holds no reset synchronizer. In shift mode ``scan_mode`` takes the
top's synchronizer and release registers out of the path, and inside the
tile ``rst_core_n`` reaches the asynchronous resets of the registers and,
through the enables that open in reset, the clock gates (the root gate's
``advance | ~rst_core_n`` and the scatterers' ``in_reset`` terms). The view
folds all of these checks into one setup arc, the largest delay plus setup
or recovery less the tile's clock latency at that check. Flat timing applies
the bound to delay plus recovery with the latency ignored, so the optimism
is the worst flat check less the view's arc, and the two are set by
different checks.

At the 20-target tile the arc is set by the root clock gate, whose clock pin
is 0.008 ns behind the tile's clock pin. Its enable leaves the reset tree
after seven buffers, and its delay plus setup in flat timing is 2.212 ns. The
flat worst is the recovery of scatterer 4's ``shadow_gain[3]``. Through the
view and flat at the slow corner::

            0.256    0.004    0.722 ^ u_tile3/rst_core_n (geneva_tile)
                    -2.200   22.800   library setup time
                             22.078   slack (MET)

            0.167    0.003    3.409 ^ u_tile3/g_scatterer[4].u_scatterer.shadow_gain[3]$_DFF_PN0_/RESET_B (sg13g2_sdfrbpq_1)
                    -0.251   24.749   library recovery time
                             21.340   slack (MET)

At the derivative the root gate's enable leaves the tree after four buffers,
and its delay plus setup is only 1.559 ns, so the arc is set by scatterer 3's
gain clock gate, which sits 0.637 ns behind the clock pin. The tile alone at
the slow corner::

                   0.134    0.001    5.807 v g_scatterer[3].u_scatterer.u_gate_gain.u_cell/GATE (sg13g2_slgcp_1)
                   0.072    0.004    7.304 ^ g_scatterer[3].u_scatterer.u_gate_gain.u_cell/CLK (sg13g2_slgcp_1)
                           -0.217    6.888   library setup time
                                     1.081   slack (MET)

The derivative's flat worst, the recovery of scatterer 2's ``phase[26]``, is
2.846 ns of delay and recovery in the tile, 0.092 ns shorter than the
20-target tile's 2.938 ns. Its arc is 0.295 ns smaller, so the derivative
reads 0.203 ns more optimistic. Its clock latency at the reset registers is
smaller, not larger, and the reset trees to those registers are of nearly
equal depth (nine buffers against ten).

.. list-table::
   :header-rows: 1

   * - Tile, corner
     - Latency at the arc's check (ns)
     - Latency at the flat worst register (ns)
     - View arc (ns)
     - Flat slack (ns)
     - Optimism (ns)
   * - 20-target, slow
     - 0.008 (root gate)
     - 1.131
     - 2.200
     - +21.340
     - 0.738
   * - 16-target, slow
     - 0.637 (scatterer 3 gain gate)
     - 0.974
     - 1.905
     - +21.591
     - 0.941
   * - 20-target, fast
     - 0.007 (root gate)
     - 0.499
     - 0.828
     - +23.587
     - 0.319
   * - 16-target, fast
     - 0.269 (scatterer 3 gain gate)
     - 0.403
     - 0.719
     - +23.665
     - 0.398

Latencies are the early clock arrival at the check, with the 5% derate,
against the tile's clock pin, as the view folds them. Arcs and slacks are
those of ``u_tile3``. The other tiles differ by under 1 ps in optimism.

The views are right at both sizes. Each arc agrees with the tile alone
within 7 ps (the root gate's slack of 0.637 ns on the 20-target netlist
against 0.643 ns through its view, the gain gate's 0.981 ns on the
derivative's against 0.987 ns). A setup arc in Liberty counts from the
tile's clock pin and cannot carry a bound that ignores latency, so
``flow/common/views.tcl`` was not changed, no view was rewritten, and the
20-target views keep their bytes. The base top's DEF and GDS still give
the hashes of run ``eco-01-base``. Both items stay in ``signoff/pending``
with this cause.

Not checked
-----------

* The comparison's tile-level reset recovery class (-0.381 ns at the
  20-target tile, -0.044 ns at the derivative) reads only the recovery path
  group of the netlist, while the view's arc also takes in the clock gates.
  The -0.381 ns is the root gate's check and not an error of the view. The
  comparison was left as it is.
* The typical corner is not compared at the top.
* The path trace was read at ``u_tile3`` only.
