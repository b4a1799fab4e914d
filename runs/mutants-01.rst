Mutants run 01: survivors of both levels
========================================

Tile run 02 and top run 05 passed their mutant checks with eight survivors,
four in each level. Two testbench runs were added for them, ``races`` and
``power_up``, and both levels' ``bench``, ``coverage`` and ``mutants`` checks
were run again on the RTL of commit ``0f65976``. Four survivors are now
caught. The other four were given to the equivalence checker, which found no
difference and no proof, so they stand in ``signoff/pending``.

``races`` sends a table write across the ring while ``bist_en`` rises, 0 to
10 ``clk_core`` cycles after the first core edge that can see the write, for
every tile. A write that the status word reports as refused must have left
its word unchanged, and one that is not reported must be in the SRAM. The
window in which the BIST guard matters is the cycle in which the first
``bist_en`` register is already high and ``A_BIST_EN`` is still low, right
after ``bist_en`` rises. After ``bist_en`` falls, ``A_BIST_EN`` stays high
for that cycle and the SRAM ignores its functional pins. The run then reads
the status in every ring slot after a ring reset and after a core reset. The
Crossings and Reset sections of the specification fix how many flops and
cycles lie between the reset's end and the first snapshot. No level field
may change before that bound (67 or 65 ``clk_core`` periods plus three
``clk_ring`` periods), and the new levels must be shown four ``clk_ring``
periods after the latest time. In the run the first snapshot arrived 579 ns
after a core reset and 579 to 594 ns after a ring reset, against bounds of
553 ns and 567 ns. Mutant 101 brings it in at 466 to 499 ns and mutant 28 at
379 to 394 ns.

``power_up`` starts from the simulator's random register state (Verilator's
``+verilator+rand+reset+2`` with seed 33, and the same start through
``make test``) and then plays two banks. In that state tile 0's reset net is
low from time zero with no falling edge, which is the case that the reset
groups' gates open for (Clock gating in the specification). The seed was
chosen by its start state. A start in which the core reset synchronizer is
already low gives no reset edge, and the sequencer's RTL assertions can then
fail at the first clock edge, before the reset has acted (seeds 2, 8 and 9
in the simulator). They sample register values that the reset clears on that
same edge. The three assertions are now held off while the sequencer's reset
is asserted, which changes no synthesized logic, and the ``power_up`` start
with seeds 2, 8, 9 and 33 then passes in the simulator (run by hand once, not
part of ``make test``).

.. list-table::
   :header-rows: 1

   * - Level, number
     - Mutation
     - Settled by
     - Before
     - After
   * - tile, 91
     - ``geneva_scatterer.sv:67``, scatterer 3's prepared increment gate
       enable stuck at 1
     - equivalence check, no answer
     - survived
     - pending
   * - tile, 93
     - ``geneva_scatterer.sv:67``, scatterer 1's ``in_reset`` inverted in
       the prepared increment gate enable
     - equivalence check, no answer
     - survived
     - pending
   * - tile, 101
     - ``geneva_scatterer.sv:31``, scatterer 3's ``in_reset`` held low
     - run ``power_up``, DAC mismatch at core edge 252
     - survived
     - caught
   * - tile, 104
     - ``geneva_tile.sv:80``, ``load_valid_r`` stuck at 1 in scatterer 1's
       ``load_select``
     - equivalence check, no answer
     - survived
     - pending
   * - top, 4
     - ``geneva_table_pair.sv:50``, tile 1's write without the
       ``functional_idle`` guard
     - run ``races``, word written although the write was refused
     - survived
     - caught
   * - top, 28
     - ``geneva_sequencer.sv:329``, ``status_count`` bit 2 inverted in the
       ``status_warm`` compare
     - run ``races``, first snapshot 394 ns after a ring reset
     - survived
     - caught
   * - top, 96
     - ``geneva_sequencer.sv:154``, ``pending_bank`` never reset
     - equivalence check with bit 19 masked, no answer
     - survived
     - pending
   * - top, 101
     - ``geneva_sequencer.sv:328``, ``status_count`` bit 4 inverted in its
       increment
     - run ``races``, first snapshot 474 ns after a ring reset
     - survived
     - caught

Each caught mutant was also applied by hand to a copy of the RTL under
``build/`` and failed the same run in the simulator (tile mutant 101 also in
Verilator), while the unchanged RTL passed all twelve runs.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - tile mutants caught, all and control (%)
     - 100, 80
     - 100, 85
   * - top mutants caught, all and control (%)
     - 93, 90
     - 100, 95
   * - tile lines and branches covered (%)
     - 100, 100
     - 100, 100
   * - top lines and branches covered (%)
     - 100, 99.4
     - 100, 99.4

The verdict lines of the tile's run (``signoff run signoff/geneva_tile.toml
--only bench,coverage,mutants``)::

   PASS  coverage     3 of 3 items passed, 144 s
   PASS  bench        15 of 15 items passed, 144 s
   PASS  mutants      2 of 2 items passed, 166 s
   SIGNOFF PARTIAL geneva_tile (not signed off): 3 passed; not run: lock, ...

The verdict lines of the top's run (the same checks of
``signoff/geneva_top.toml``)::

   PASS  bench        16 of 16 items passed, 157 s
   PASS  coverage     3 of 3 items passed, 159 s
   PASS  mutants      2 of 2 items passed, 280 s
   SIGNOFF PARTIAL geneva_top (not signed off): 3 passed; not run: lock, ...

Proofs
------

None of the four remaining mutants can be seen at the ports. Mutants 91 and
93 load the prepared increment in every cycle instead of every advancing
cycle, so it differs from the original's only until the next advancing edge
after a shadow load. A clean boundary needs the whole load, whose last
shadow is loaded at advancing edge S + 3, and the earliest boundary that can
be strobed comes at edge S + 5, so no strobe reads a differing increment.
Mutant 104 loads scatterer 1's shadow while the tile's load register holds
index 1 without a valid word. That happens only when BIST stops a load while
index 1 is in the pair's read or load register. Such a load is spoiled, so
the next clean boundary follows a complete load that writes the shadow
again. Mutant 96 changes only bit 19 of a status reply while bit 18 is
clear, and the interface description leaves the pending bank undefined
then.

The reasoning was not taken as settling them. Each was put to the
equivalence checker as the original RTL against the synthesized mutated RTL
(for the tile mutants with ``u_tile0`` given its own copy of the tile's RTL),
with both clocks, both resets applied at the start, ``scan_en`` and
``scan_mode`` held low, the SRAMs compared at their pins, library clock gates
read as enables, and a clear that ends at a clock edge taken as still
holding at that edge. For the tile mutants tiles 1 to 3 were compared at
their pins. For mutant 96 both designs were wrapped so that bit 19 of a
status reply reads 0 while bit 18 is clear. Every job ended with exit 2 (no
answer).

.. list-table::
   :header-rows: 1

   * - Mutant
     - Job
     - Result
   * - tile 104
     - whole top, the checker's own reading of clock gates and clears
     - no answer, budget used at 1,100 s
   * - tile 104
     - the same, registers without reset chosen after the reset
     - no answer, budget used at 1,218 s
   * - tile 91
     - tiles 1 to 3 at their pins
     - no answer, budget used at 1,201 s, no run found in which the designs
       part
   * - tile 93
     - tiles 1 to 3 at their pins
     - no answer, budget used at 1,021 s, no run found in which the designs
       part
   * - tile 104
     - tiles 1 to 3 at their pins
     - no answer, budget used at 1,032 s, no run found in which the designs
       part
   * - top 96
     - tiles at their pins, bit 19 masked
     - no answer after 253 s, no relation found and no run in which the
       designs part
   * - top 96
     - the same, registers without reset chosen after the reset
     - no answer, no relation found

Two earlier jobs for mutant 91 ended with a difference that only their
settings allow. The first compared the clock gate cells at their pins, and
the mutation itself changes a gate's enable pin. In the second a shadow
register loaded at the edge that released its own reset. Neither is a run
of the RTL.

The four rows in ``signoff/pending`` use the project's own key form, as the
utilization row does. A row keyed ``geneva_tile:mutants:91`` failed the
tile's check, because the mutant check itself passes::

   FAIL  mutants      2 of 5 items passed, 201 s
           fail pending/91: nothing fails under the pending row geneva_tile:mutants:91: remove the row

Other checks
------------

``gatesim`` was run once more at each level on the netlists of tile run 02
and top run 05, since the ``power_up`` run gives its own start plusargs last
and so replaces the sign-off's start states for that run. Both passed::

   PASS  gatesim      24 of 24 items passed, 144 s    (geneva_tile)
   PASS  gatesim      24 of 24 items passed, 96 s     (geneva_top)

The other checks of both levels were not repeated, since only the testbench
and its runs changed. The proof jobs and the hand-made mutants lie under
``build/`` and are not kept in the repository.
