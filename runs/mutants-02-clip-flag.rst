Run mutants-02: the sign-off's mutant check on the clip flag's released form
==============================================================================

Release 1.5's sign-off drew no mutant in the DAC clip flag's logic with its
default draw, and the 71 hand-made mutants of run ``eco-04-clip-flag`` were
made on an earlier form of the RTL (design review, R-23). The sign-off's own
check was therefore run again on the released form of both ECO levels, with
other seeds, each run in a folder of its own, one at a time at four
threads::

   signoff run signoff/geneva16_top_eco.toml --only mutants --seed N -j 4 --out <folder of its own>
   signoff run signoff/geneva16_165_top_eco.toml --only mutants --seed N -j 4 --out <folder of its own>

A mutant counts in the flag's logic when its line in ``mutants.csv`` falls on
the flag's lines of the patched sources: the combiner's ``clip`` and its
``out_of_range``, the sequencer's ``clip_seen``, the core port's
``clip_held``, the ring node's ``clip_sticky`` and ``clip_sticky_next``, and
bit 25 of the status word. The plan was to stop at five such draws or five
seeds. Neither level reached five, so seeds 2 to 6 ran at both. The records
do not name the seed of the earlier draw that held ``clip_seen`` stuck at 0,
so no seed was skipped.

.. list-table::
   :header-rows: 1

   * - Seed
     - Drawn (all, control)
     - Check, both levels
     - Mutants in the flag's logic
   * - 2
     - 53 (32, 21)
     - PASS, 2 of 2
     - none
   * - 3
     - 53 (32, 21)
     - PASS, 2 of 2
     - 3, caught
   * - 4
     - 56 (31, 25)
     - PASS, 2 of 2
     - none
   * - 5
     - 56 (36, 20)
     - PASS, 2 of 2
     - 23, caught
   * - 6
     - 53 (31, 22)
     - PASS, 2 of 2
     - 3, caught by the further bench only

Both levels drew the same mutants with the same verdicts at every seed,
since their sources differ only in the tile's module name and the draw
follows each expression's text, so the second level is no independent
sample.

.. list-table::
   :header-rows: 1

   * - Seed, number
     - Place and change
     - Caught by
   * - 3, 3
     - ``u_sequencer.clip_seen``, ``(clip_seen & ~status_take) | clip``
       stuck at 0
     - ``power_up`` (release 1.3's top) and ``gaps`` (release 1.4's):
       "clip flag 0, expected 1"
   * - 5, 23
     - ``out_of_range`` in the combiner, ``(whole == DAC_MIN - 1) &
       ~round_up`` stuck at 1
     - ``overrun``: "clip flag 1, expected 0"
   * - 6, 3
     - ``out_of_range`` in the combiner, ``~negative`` stuck at 0 in
       ``(fraction == HALF) & ~negative``
     - the further bench's ``clip_codes``: "r = 8192, lowest z in Q: clip
       flag 0, expected 1"

Three distinct mutants fell in the flag's logic, and all three were caught
at both levels. None was proved, set aside or left as a survivor, so no
directed run was added.

Weaknesses
----------

* The seed 6 mutant drops the clip only for a result of exactly 8191.5,
  which rounds to 8192. Only the further bench's ``clip_codes`` run reaches
  that code, and a further bench does not count at a release, so a release
  draw that held this mutant would count it as a survivor. The design's own
  bench already holds the twelve runs that the sign-off allows.
* No mutant was drawn in ``clip_held``, ``clip_sticky``,
  ``clip_sticky_next`` or bit 25 of the status word in ten draws, so the
  check leaves the bench's strength there unmeasured.
* The 71 hand-made mutants of the earlier form were not run again.
