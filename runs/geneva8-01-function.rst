Function run geneva8-01: the bench and model at S = 2
=====================================================

The 8-target configuration builds the RTL of release 1.5 at two scatterers
per tile. This run took its sources from ``make geneva8-sources`` on commit
``e54d642`` and ran the sign-off's function checks on both levels::

   signoff run signoff/geneva8_top.toml --only lock,design,bench,coverage,mutants -j 4
   signoff run signoff/geneva8_tile.toml --only lock,design,bench,coverage,mutants -j 4

No synthesis, layout, gate-level simulation or equivalence was run, and no
figure here depends on an SRAM timing model. The sources of that commit
still held the clip flag's registers in release 1.5's form. The sign-off of
the first layout (run ``geneva8-03-first-pass``) ran the same checks on the
final form and gave the same verdicts and mutant counts.

The released runs at S = 2
--------------------------

The design's twelve runs and the tile's twelve (``prepared`` in place of
``ring_reset``) pass at S = 2 unchanged, with the sizes of the specification
(The 8-target configuration): ``sequence`` plays bank A at its full length
of 128 ramps and has a request of 129 refused, ``prepared`` strobes 14
boundaries at the earliest edge after a load, 2 + 2 (S + 4), and
``overrun`` gives the rule of the minimum ramp at S + 6 = 8 samples::

   overrun case S+6: boundary retuned
   overrun case S+5 without a gap: boundary overran
   overrun case S+5 with a gap before the next boundary: boundary retuned
   prepared: 14 boundaries strobed at the earliest edge after a load

Three of the clip flag's five runs failed in the sign-off's build of the
bench, each by a check of its own plan, with the model and the RTL in
agreement:

.. list-table::
   :header-rows: 1

   * - Run
     - First failure
   * - ``clip_codes``
     - ``clip codes: r = -8193, highest z gives 0 clips in the model``
   * - ``clip_take``
     - ``clip race at core edge 224: the model gives 1 clips, boundary 1, overrun 0``
   * - ``clip_clear``
     - ``clip race at core edge 241: the model gives 1 clips, boundary 1, overrun 0``

Cause and fix
-------------

Both causes are lengths written for S of at least 4. A result reaches the
DAC register when the eighth valid sample behind it enters stage 3.
``clip_codes`` puts its case second in a ramp of S + 6 samples and counts
the clips at the end of the ramp, which leaves eight samples behind the case
at S = 4 but six at S = 2, so the count was taken before the result arrived.
The ramp now ends with at least eight samples behind the case (ten samples
at S = 2, unchanged at S = 4 and 5).

A clip race needs the boundary that takes the clip into the DAC register to
overrun, so that the clip, the overrun and the new ramp index share one
snapshot. It puts that boundary eight samples after the clipping sample,
which starts a ramp. Eight samples are S + 4 at S = 4 and always overrun,
but at S = 2 they are S + 6 and never do. Below S = 4 a boundary now stands
among the eight samples (the third at S = 2), so that the ramp before the
racing boundary holds S + 4 samples. That added boundary overruns too, and
its event is cleared by the quiet clear that precedes each race. The race's
checks are unchanged.

The clipping samples of these runs were drawn from 1,024 up. A full-gain
tile sums 8,190 S, so samples clip from about 2,048 / S on, and 1,024 gives
exactly 8,190 at S = 2, which does not clip. The bound now follows S with
the same margin of two (2,048 at S = 2, unchanged at S = 4).

The changes are in the bench patch of the configuration, which applies last.
The released bench and its patches are unchanged.

New runs
--------

Two runs join the top's further bench, since the design's bench holds its
limit of twelve:

* ``full_bank`` fills bank A with 128 ramps, plays a bank of length 1, then
  the whole of bank A, and reads the status at ramps 0, 63, 64, 127 and 0
  again. A request of 129 ramps is refused and leaves the play as it was. A
  request made in ramp 126 fetches bank B's ramp 0 while ramp 127 plays, and
  bank B plays from the boundary after ramp 127.
* ``mute_bits`` gives each scatterer a gain of its own at phase 0 and
  applies 28 mute words: each of bits 0 to 19 alone, bits 7:0, bits 19:8, all
  bits, four random words and none. Each of the 224 DAC words after a mute
  word is checked against a value computed from bits 7:0 alone, as well as
  against the model.

Each run was checked against a copy of the sequencer with one fault, in the
simulator. Accepting only lengths below 128 fails ``full_bank`` at its first
status read (``play refused flag 1, expected 0``), and taking the mute bits
one place higher fails ``mute_bits`` at the first mute word.

Results
-------

Both levels pass every check that was run. The verdict line of each is
SIGNOFF PARTIAL, because ``--only`` leaves out the checks of the layout::

   PASS  bench        16 of 16 items passed, 611 s
   PASS  coverage     3 of 3 items passed, 612 s
   PASS  mutants      2 of 2 items passed, 664 s
   figures: bench_throughput_pct=100 bench_latency_cycles=11
   SIGNOFF PARTIAL geneva8_top (not signed off): 5 passed; not run: gatesim, ...

.. list-table::
   :header-rows: 1

   * - Figure
     - ``geneva8_top``
     - ``geneva8_tile``
   * - Bench runs passed
     - 12 of 12, and 7 of 7 in the further bench
     - 12 of 12, tested at all four tiles
   * - Throughput, latency (limits 100%, 12 cycles)
     - 100%, 11 advancing cycles
     - 100%, 11 advancing cycles
   * - Lines covered
     - 655 of 655
     - 220 of 220
   * - Branches covered
     - 309 of 311
     - 152 of 152
   * - Mutants over all modules (bar 26 of 30)
     - 29 of 30 caught, one proved equivalent and one set aside, both
       redrawn
     - 29 of 30 caught, one proved equivalent and redrawn
   * - Mutants in control logic (bar 14 of 20)
     - 20 of 20 caught
     - 18 of 20 caught, one proved equivalent and one set aside, both
       redrawn

The two branches that no run takes are the ``scan_mode`` arms of the reset
synchronizer and of the tile reset registers, which belong to shift mode.
The clip runs, ``full_bank`` and ``mute_bits`` pass in the sign-off's build
as in the simulator.

The released workload clips at S = 2. Its results clip 31 times, 18 in I
and 18 in Q (five results clip in both). The same run at S = 4 gives 94, 63
in I and 42 in Q, since its tile sums are larger for the same gains.

.. list-table::
   :header-rows: 1

   * - Run at S = 2
     - Before
     - After
   * - ``clip_channels``, ``clip_resets``
     - pass
     - pass, 26 and 5 clips
   * - ``clip_codes``
     - fails, count taken before the result arrives
     - pass, 18 of 18 DAC words, 10 clips
   * - ``clip_take``
     - fails, racing boundary does not overrun
     - pass, 32 races, copies on core edges 2 modulo 32
   * - ``clip_clear``
     - fails, racing boundary does not overrun
     - pass, the flag before the clear 17 times, with it 8, after it 15
   * - ``full_bank``
     - new run
     - pass, 266 boundaries, 11 status words
   * - ``mute_bits``
     - new run
     - pass, 224 of 224 DAC words

Four mutants survive, all of the prepared increment's load flag in the
scatterer, whose RTL is that of the released tile:

* tile 21, scatterer 0's gate enable stuck at 1,
* tile 111, scatterer 1's ``in_reset`` stuck at 1 in that enable, which
  makes it 1,
* top 26, tile 3's scatterer 0 with ``shadow_loaded`` stuck at 1 in that
  enable,
* tile 104, scatterer 0's ``shadow_loaded`` without a reset.

The first three load the prepared increment on every advance, the change of
the released tile's mutant 110, and the last is its mutant 106. No bench run
can show them, because no output changes. ``make prove-mutants`` proves
both changes for one scatterer with free inputs, which covers every
scatterer at any S, and passes on this commit's scatterer::

   prove-mutants: prove_110: successful proof by k-induction
   prove-mutants: prove_106: successful proof by k-induction
   prove-mutants: PASS, mutants 106 and 110 change no output of the scatterer

The four stand in the pending list with that proof. The inverted flag, the
released tile's mutant 100, is not drawn here. In scatterer 0 it would make
the prepared increment right at advancing edge 6 instead of 5, still ahead
of the earliest strobe at edge 7, so no run could catch it there. In
scatterer 1 it would move edge 6 to 7, where ``prepared`` strobes.

Two of the project's own checks ran on the same sources in the simulator
and pass. The four-state check after reset and the SRAM pin check, over the
design's and the tile's runs and the power-up run from three more random
starts, give::

   XCHECK PASS
   check-sram-pins: PASS, 16 runs, 8 SRAMs each, 320 functional writes

Open points
-----------

* No synthesis or layout of the configuration was run for this record.
  Gate-level simulation, equivalence, the crossing check, the scan shift
  and every check of timing and layout were run on the first layout (run
  ``geneva8-03-first-pass``), after the clip flag's registers took the form
  that the specification gives (The 8-target configuration), in which the
  held bit is part of the held status word and needs no crossing entry of
  its own.
* The SRAM pin check does not cover the further bench of the top.
