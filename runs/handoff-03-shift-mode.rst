Hand-off run 03: the tile's views in shift mode
===============================================

``make compare-views`` now also times the top in shift mode, flat and
through the tile's views, at the slow and fast corners, and compares the
worst slack through every tile pin as it does in the functional mode (run
``handoff-02-view-reference``, whose port budgets count from the clock's
source in both contexts, as here). It was run on the layouts and views of
run ``release-1.1``; nothing of the release was rebuilt. The top's sign-off
times the tiles through these views in shift mode too, so the comparison
covers the mode in which the scan chains cross the tiles.

Result, the top's shift-mode lines of the summary::

   top-shift input setup                808   +0.003     slow  u_tile3/load_word[49]      +0.003    slow  u_tile3/load_word[49]
   top-shift reset recovery               8   +0.680     slow  u_tile0/rst_core_n         +0.680    slow  u_tile0/rst_core_n
   top-shift input hold                 808   -0.004     slow  u_tile2/load_word[39]      -0.000    fast  u_tile3/advance
   top-shift clock-to-output, late      432   -0.004     slow  u_tile1/out_q[2]           -0.001    slow  u_tile3/out_i[1]
   top-shift clock-to-output, early     432   +0.003     slow  u_tile3/out_i[15]          +0.001    fast  u_tile3/scan_out[1]
   top-shift clock latency, late          8   -0.059     slow  u_tile0/clk_core
   top-shift clock latency, early         8   +0.060     slow  u_tile3/clk_core
   compare-views: pending (geneva_tile-view-top-shift-reset-recovery), the slow view is 0.680 ns optimistic against the flat top in shift mode in reset recovery at u_tile0/rst_core_n, over the 0.2 ns of setup uncertainty
   compare-views: OPEN, every miss is on the pending list

Every signal pin of every tile, the scan pins among them, agrees with flat
timing within 4 ps at both corners. The reset does not: in shift mode the
top bounds the paths from its reset ports by a 25 ns maximum delay that
ignores clock latency, with no hold check. Flat timing applies the bound to
the reset pin of the tile's register, with the register's clock latency
ignored; through the view the timer applies it to the view's setup arc of
``rst_core_n``, in which the tile's clock latency to that register is
already subtracted. For ``u_tile0`` at the slow corner the flat path runs
2.649 ns inside the tile and the register's recovery time is 0.273 ns,
2.922 ns together, where the view's arc is 2.241 ns: the view is 0.680 ns
optimistic (0.308 ns at the fast corner). The flat slack of those paths is
+20.6 ns or more of the 25 ns bound, so nothing is near failing, but the
item is a real limit of the views for a user who bounds paths into the
tile in the same way. It stands in ``signoff/pending`` as
``geneva_tile-view-top-shift-reset-recovery``, and the integration notes
give it.

The paths were read from one report of the worst path through
``u_tile0/rst_core_n`` in each context, taken by hand in one session each
on the same layouts.

Not checked
-----------

* The typical corner is compared only against the tile alone, in the
  functional mode.
* Hold from the reset ports is cut by a false path in shift mode, so no
  reset removal was compared in that mode.
