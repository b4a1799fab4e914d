Power 06: release candidate
===========================

Commit ``f0c8944`` holds every change of runs ``power-02`` to ``power-05``
with the fixes that run ``power-05`` called for: stages 4 and 5 back on the
root gate, setup repair to 0.15 ns in the tile, and the tile outline of
release 1.0. It was built and signed off at eight threads in a separate work
tree, and the project's own checks ran on it.

Both levels passed every sign-off check but ``record``, whose figures moved
by design, and, at the top, ``levels``, which follows the tile's verdict.
The top met its new power goal.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - This run
   * - Block power (mW)
     - 48.297
     - 40.153 (-16.9%)
   * - Tile power (mW)
     - 7.641
     - 6.723
   * - Top's own logic (mW)
     - 17.733
     - 13.261
   * - Tile die (um)
     - 705.60 x 608.58
     - 705.60 x 608.58
   * - Top die (um)
     - 2517.12 x 1258.74
     - 2517.12 x 1258.74
   * - Tile utilization, floorplan and placed
     - 67.6%, 69.7%
     - 67.6%, 69.7%
   * - Tile setup and hold slack (ns)
     - +0.299, +0.077
     - +0.422, +0.037
   * - Top setup and hold slack (ns)
     - +0.095, +0.072
     - +0.091, +0.095
   * - Insertion delay, slow and fast (ns)
     - 2.065, 0.831
     - 1.883, 0.845
   * - Skew across the tiles, slow and fast (ns)
     - 0.097, 0.063
     - 0.103, 0.070
   * - Flat timing, advance, strobe, sample, mixer setup (ns)
     - +1.450, +0.267, +3.153, +0.328
     - +2.860, +0.830, +2.644, +0.331
   * - Flat hold (ns)
     - +0.137
     - +0.179
   * - Scan shift
     - 21 chains, longest 425
     - 21 chains, longest 426, all shift

No buffer of either tree was sized by hand. With most groups behind gates,
the tree builder reached fewer free sinks, and the top's free tree fell from
264 cells and 3.23 mW in release 1.0 to 202 cells and 2.15 mW, while the
tile's tree behind its root gate takes 0.69 mW against 1.11 mW for the
tile's whole tree in release 1.0.

The top's worst setup path runs from the BIST mask register
``u_bist.bit_mask[8]`` to the BIST mask pin of SRAM 1 of pair 0, whose
register now sits behind a gate.

The view comparison failed. At the fast corner the tile's view is 0.064 ns
optimistic against flat timing of the top in input hold, on every one of the
16 ``scan_in`` pins of the four tiles, against the 0.05 ns that the check
allows. The flat hold slack at those pins is at least +0.140 ns, so no path
misses. In release 1.0 the same class was 0.004 ns optimistic at the fast
corner. The offset is the same on every pin, so it comes from the clock side
of the view and appeared with the root gate, but its cause was not found in
this job. It stands in ``signoff/pending`` as
``geneva_tile-view-top-input-hold``, and the integration notes give it.

The mutant check passed at both levels. The tile's survivors are now
mutants 33, 100, 106 and 110, all on the prepared increment and its new load
flag, and the top has none. They are listed in ``signoff/pending``.
