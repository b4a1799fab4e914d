Power 05: one clock gate at the tile's clock pin
================================================

Every register of the tile loads only in an advancing cycle or in reset, but
in run ``power-02`` the tree from the tile's clock pin up to its 47 leaf gates
ran in every cycle: 33 free buffers and the gates themselves took 0.64 mW of
the tile's 7.22. A root gate at the clock pin, enabled by ``advance`` or the
tile's reset, now feeds the whole tile. The leaf gates whose enable equalled
the root's (phase, stage 6 and the five of the mixer) were removed, and the
others keep only their own condition behind it (commit ``e027926``).

The run was a full build and sign-off of commit ``6323f8e`` at eight threads,
which also holds the changes of runs ``power-03`` and ``power-04``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run ``power-02``
     - This run
   * - Tile power (mW)
     - 7.217
     - 6.817
   * - Tile clock cells, free (mW)
     - 0.487 tree, 0.149 gates
     - 0.004, the root gate
   * - Tile clock cells behind gates (mW)
     - 0.545 in 605 cells
     - 0.843 in 601 cells
   * - Root gate open
     -
     - 26.0% of cycles
   * - Tile clock latency, built tree (ns)
     - 0.87 to 0.94
     - 1.30 to 1.37
   * - Tile setup slack, slow (ns)
     - +0.122
     - +0.078
   * - Block power (mW)
     - 42.927
     - 40.425

The root gate and the deeper tree behind it added 0.43 ns to the tile's
latency, well within the insertion limit of 4.6 ns at the top.

Two faults followed, and both were mended before the release candidate:

* The tile's worst setup paths came within 0.08 ns of the period (the reset
  input into the root gate's enable, and ``u_mixer.sample_q_s7`` into
  ``u_mixer.product_iq``). The timing view then gave a shortest clock period
  of 6.670 ns, and the top's slack check failed ``min_period`` at all four
  tile pins by 0.003 ns. The flat timing check failed the same mixer path by
  0.003 ns. The tile flow had repaired setup with no margin, so it now
  repairs to the top's margin of 0.15 ns (commit ``13de102``).
* The tile's synthesized area grew by a few hundred um2, and the floorplan,
  which sized the core from it, made the die one site wider (706.56 um). The
  outline of release 1.0 is now held in the tile's settings (commit
  ``f0c8944``).

The top met setup by +0.008 ns in this run, on the combiner's stage 11
(``u_combiner.east_sum_q[3]`` to ``dac_q[13]``), and hold by +0.067 ns.
