Hand-off run 02: the view comparison's port reference
=====================================================

``make compare-views`` was run again on the layouts of run ``release-1.1``
(the build folder of that run, from commit ``36625d7``), after a change to
the comparison at commit ``fdcbbef``. No layout, view or constraint of the
release was rebuilt; the views compared are the released ones.

What the comparison did
-----------------------

At the top the comparison times the routed top twice, once with both routed
netlists and their parasitics (flat) and once with each tile replaced by its
timing view, and compares the worst slack through each tile pin. The paths
outside the tiles are meant to be the same in both, so that any difference
is the view's.

They were not. The top's constraints count each port budget from the
register whose clock arrival is nearest the mean arrival of the clock's
registers (the sign-off's own rule for port budgets). Flat timing takes that
mean over the tiles' registers as well, and picked a register inside a tile;
timing through the views sees only the top's registers and picked one of the
capture-monitor pipeline. At the fast corner the two references arrive
0.615 and 0.680 ns after the clock edge at the block's clock port in the
early (hold) path reports of ``u_tile0/scan_in[0]``, taken by hand in one
session of each context on the same layouts, so every path from a top port into a tile was
0.065 ns earlier in flat timing than through the views. The tiles'
``scan_in`` pins are fed straight from the top's ``scan_in`` ports, so their
input hold read 0.064 ns optimistic in the view at the fast corner, and
their input setup and the ``scan_out`` arrivals moved by the same amount.
The functional tile pins are driven and read by the top's registers, not
by its ports, and agreed within 4 ps before and after.

That offset was the item ``geneva_tile-view-top-input-hold`` in
``signoff/pending`` (run ``power-06-candidate``), and also the larger
differences on the scan ports that run ``handoff-01-views`` left
unexplained. It appeared with the tile's root clock gate in release 1.1
because the gate moved the tiles' register arrivals, and with them the
flat mean.

The change
----------

Both contexts now read a copy of the top's constraints in which each
``at_mean_arrival`` reference is replaced by the clock alone, so that every
port budget counts from the clock's source in both. A constraint file that
still uses a mean clock arrival in any other form fails the check. The
sign-off and the flat timing check read the constraints as they stand.

``make test-checks`` saw the comparison fail on a bad input: a top
constraint file with an input delay of ``1.0 + [mean_clock_arrival clk_core]``
gave::

   compare-views: FAIL, tests/cases/compare_views/geneva_top_mean.sdc counts from a mean clock arrival in a form that the comparison cannot align

Result
------

Summary lines of the top, before (as printed by the comparison of run
``release-1.1``) and after (this run)::

   before
   top     input setup                808   -0.109     slow  u_tile0/scan_in[0]         +0.003    slow  u_tile3/load_word[49]
   top     input hold                 808   +0.098     slow  u_tile0/scan_in[3]         +0.064    fast  u_tile2/scan_in[1]
   top     clock-to-output, late      432   +0.098     slow  u_tile1/scan_out[3]        +0.098    slow  u_tile1/scan_out[3]
   top     clock-to-output, early     432   -0.191     slow  u_tile3/scan_out[0]        +0.001    fast  u_tile1/out_i[0]
   compare-views: OPEN, every miss is on the pending list

   after
   top     input setup                808   +0.003     slow  u_tile1/scan_in[2]         +0.003    slow  u_tile1/scan_in[2]
   top     reset recovery               8   -0.423     slow  u_tile0/rst_core_n         -0.423    slow  u_tile3/rst_core_n
   top     input hold                 808   -0.004     slow  u_tile2/load_word[39]      -0.000    fast  u_tile2/advance
   top     reset removal                8   -0.003     slow  u_tile1/rst_core_n         -0.001    fast  u_tile0/rst_core_n
   top     clock-to-output, late      432   -0.004     slow  u_tile1/out_q[19]          -0.001    slow  u_tile3/out_i[1]
   top     clock-to-output, early     432   +0.003     slow  u_tile3/out_i[15]          +0.001    fast  u_tile1/out_i[0]
   top     clock latency, late          8   -0.059     slow  u_tile0/clk_core
   top     clock latency, early         8   +0.060     slow  u_tile3/clk_core
   compare-views: PASS

The tile's classes against the tile alone did not change (largest
difference 5 ps on a signal pin). Through the views every signal pin of
every tile now agrees with flat timing within 4 ps at both corners. The
views remain 0.423 ns pessimistic in reset recovery at the slow corner,
since they model recovery as a setup check against the clock port. The row
``geneva_tile-view-top-input-hold`` was removed from ``signoff/pending``.

Not checked
-----------

* Shift mode is still not compared; the sign-off and the flat check time it.
* The top's flow and its sign-off time the tiles through their views, so
  their port budgets count from a top register, as the hand-off constraints
  do. The flat timing check (``make check-flat-timing``) reads the
  constraints as they stand and so counts the top's port paths from a
  register inside a tile, 0.065 ns later at the fast corner. It passed in
  run ``release-1.1`` with that reference, and was not run with the other.
* The comparison still covers the slow and fast corners at the top, and the
  typical view only against the tile alone.
