Design review
=============

The plan was reviewed against the requirements before design work, and a
second set of cases was worked through it later. Each entry below was shown on
a concrete case. The fix is in the specification, and the last column names
the testbench run or flow result that covers it.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - With stage 2 gated by its own advance, valid 1, 0, 1, 1 makes stage 2
       skip the first sample and take the invalid word. A ramp start after a
       gap never produces a strobe.
     - high
     - Stage 2 copies load on every clock, the sample head loads on the
       stage 1 valid, and the advance rule starts at stage 3.
     - bench runs ``workload`` and ``gaps``
   * - DR-2
     - Counting advance-high cycles gives a latency of 9, 10 or 11 depending
       on where gaps fall.
     - medium
     - Latency is defined as eight samples plus three clocks (11), and each
       result must be taken at the capture edge of sample k + 8 plus three.
     - bench run ``workload``, every sample, figure ``latency_cycles``
   * - DR-3
     - After an odd number of commands, a reset of one domain alone flips the
       toggle that the other side sees, which executes the cleared held word.
     - high
     - Each side holds a flag that the other side is in reset and re-arms its
       expected level while it is set and for four cycles after.
     - bench runs ``core_reset`` and ``ring_reset``, each swept over a
       crossing
   * - DR-4
     - A two-flop flag shows a core reset 40 to 80 ns late, so the ring marks
       commands accepted that the core drops.
     - high
     - The flag is set by the reset port at once. The loss window that
       remains is stated in the interface description.
     - bench run ``core_reset``, accepted marks against table contents
   * - DR-5
     - A 16-bit mute leaves scatterers 16 to 19 unmuted at size 5.
     - high
     - The mute field has 4 S bits.
     - bench run ``mute``, and ``make elab-sizes`` at sizes 2 and 5
   * - DR-6
     - Unreset datapath registers leave five nonzero or unknown outputs after
       a core reset.
     - medium
     - Accumulators and control registers are reset, and a fill counter holds
       the DAC outputs at zero until the first real result.
     - ``make xcheck``, bench run ``core_reset``, gate simulation from
       random starts
   * - DR-7
     - Play requests carry no length, so a stale length reads unwritten words.
     - medium
     - The play request carries the bank and its length.
     - bench run ``sequence``
   * - DR-8
     - A status read one ring cycle after a clear has no defined answer.
     - medium
     - Status is held in the ring domain. Its age, and the order of a clear
       and a later read, are stated, and no event is lost in the crossing.
     - bench run ``status``
   * - DR-9
     - SRAM read data needs 5.5 ns at the slow corner, which leaves no time
       for a multiplexer and long wire.
     - high
     - One read register per pair in its strip, shared by the load path and
       BIST, and a second registered stage for BIST.
     - sign-off slack of the top at the slow corner, bench run ``bist``
   * - DR-10
     - About 380 nets cross the tile block east-west, more than the channels
       hold, and a bloated abstract blocks Metal5 over the tiles.
     - medium
     - Narrow, sparse tile Metal5 straps, an abstract with their real shapes,
       and a stated Metal5 track budget over each tile.
     - top global routing with no overflow, the floorplan document's count
   * - DR-11
     - The first die left no room for halos or a core margin and put the top
       at 86% utilization.
     - medium
     - 20 um halos, a stated core margin, and a die sized from synthesis.
     - ``make check-utilization``, die area and aspect goals
   * - DR-12
     - Mirrored tiles place their TopMetal1 straps 30 um off the top grid,
       with VDD 7.8 um from VSS.
     - medium
     - Tile width, channel and strap offset are chosen together so that every
       orientation lands VDD on VDD.
     - the floorplan script's alignment check, sign-off grid and LVS
   * - DR-13
     - The sample broadcast and a full multiplier in one stage need 6.86 ns.
     - medium
     - The feeder broadcasts the stage 6 sample and each tile registers it as
       its own stage 7 value.
     - ``make check-flat-timing``

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R2-1
     - A core reset alone returns the core's expected toggle level to 0 while
       the ring's toggle stays 1, so an old play request runs again after
       release. An even number of earlier commands hides it.
     - high
     - The receiving side also copies the toggle for four cycles after its
       own reset releases, in both directions.
     - bench run ``core_reset`` with odd and even command counts
   * - R2-2
     - A gap in valid during a table load can drop a scatterer's entry when
       only part of the load path stalls.
     - high
     - Functional reads, the read register, the tile load register, shadows
       and prepared increments all obey the advance rule, and a load is
       complete when the last prepared increment is registered.
     - bench runs ``workload`` and ``gaps`` (gaps during loads)
   * - R2-3
     - The asynchronous assertion of a peer-in-reset flag can split the update
       of a 48-bit ring word or a play request.
     - high
     - The flag passes two more flops of the own clock before use, and the
       toggle has three synchronizer stages so the flag arrives first.
     - sign-off crossings check, bench runs ``core_reset`` and
       ``ring_reset``
   * - R2-4
     - Tile pins on the 30 um horizontal channel need about 248 tracks at its
       east end, which has about 142.
     - high
     - Tile signal pins are on the west edge in R0, so each instance faces
       the west strip or the logic column.
     - top global routing with no overflow
   * - R2-5
     - During a gap the DAC register holds, so a held ``dac_valid`` would
       present one result twice.
     - medium
     - ``dac_valid`` is high for one clock per new result, a register loaded
       on every clock with advance and masked by the fill counter.
     - bench run ``workload`` (one ``dac_valid`` per result)

Floorplan review
----------------

The compact outline of run top-09 was given, with the requirements and the
floorplan document, to a reviewer who had no part in it, to break it by
concrete cases. The items below are its findings on the first routed layout
of that outline. The fixes went into runs top-09 and top-10, and the layout
of top-10 is the one that the release signs off.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F-1
     - The BIST return fence covered the south end of the logic column, and
       no rows lie under ``u_tile3``, so 98 port buffers of ``bist_rdata``,
       the scan ports and ``rst_core_n`` stood in pair 3's strip, whose west
       mouth was already the busiest (296 nets).
     - high
     - The fence starts 2.5% of the core height (31 um) above the core's
       south edge, which leaves those rows to the port buffers. 8 cells on
       port nets remain within the SRAM column's width.
     - global route and detailed route of top-09 and top-10
   * - F-2
     - At S = 2 or 3 the tile block is lower than the SRAM column, the column
       sets the height, and the strips fall back to their minimum of 10 rows
       (57.8 um mouths), while a pair's mouth demand hardly depends on S.
     - medium
     - The strips keep at least 14 rows (72.92 um mouths), the adopted size.
       No layout at S = 2 or 3 has been built.
     - not covered by a run
   * - F-3
     - Capture pins placed right at an SRAM edge took Metal3 through a pair
       mouth (bits 68, 91 and 138), against the rule that the capture bus
       crosses on Metal5 over SRAM bodies.
     - medium
     - The capture pins keep 6 um inside each SRAM body's height. A script
       run once on the routed layout found none of the 207 nets that cross
       the column from west to east on a layer below Metal5 to be a capture
       bit (13 such nets are scan links, BIST and DAC nets).
     - a one-off script on top-09's routed layout, not part of ``make checks``
       and not repeated on top-10
   * - F-4
     - The sign-off found ``rebuffer2218/X`` at 302.3 fF against 300 fF at
       the slow corner, on a load-word net of pair 2 to ``u_tile2`` of
       1145 um. The routed repair had priced that net only roughly.
     - medium
     - The routed repair extracts every net exactly.
     - sign-off electrical check of the top (release-1.0)
   * - F-5
     - Paths across the SRAM column are thin: ``u_combiner.dac_q[8]`` had
       +0.035 ns in flat timing, and the BIST enable of pair 3 bank B +0.090 ns
       through three stages with slews near 1.1 ns.
     - low
     - No change. The routed repair keeps 0.1 ns of setup margin.
     - sign-off setup at the slow corner, ``make check-flat-timing``
   * - F-6
     - The ``clk_core`` port net runs 1552 um, up the vertical channel and
       east over ``u_tile3`` on Metal5 to a root buffer in pair 2's west
       mouth, and two more tree buffers stand in mouths.
     - low
     - No change to the tree. The floorplan document describes the tree as
       built.
     - ``make check-clock-tree`` (insertion and skew)
   * - F-7
     - The BIST return-select registers (``return_pair``, ``return_valid``)
       were in the write fence in the east strip, so their nets crossed a
       pair strip to the return multiplexer. Scan links cross the mouths too
       (30 nets at pair 0's west mouth).
     - low
     - The return-select registers join the return fence. Scan stitching is
       unchanged.
     - global route of top-09 and top-10
   * - F-8
     - The SRAM halos of 10 um at the pins, 2.4 um between pairs and 5 um at
       the sides replace the 20 um of DR-11, while the outline goal's
       derivation in the limits still counts 20 um halos, and the floorplan
       check held the flow to its own settings.
     - medium
     - The floorplan document derives each halo, and the floorplan check
       holds the layout to those documented values, with a bad input of
       20 um that it catches. The 2.4 um gap rests on the sign-off's DRC.
     - sign-off DRC, ``make check-floorplan``
   * - F-9
     - The tile reset release is not part of the flat timing check. Flat
       recovery at the slow corner was +1.362 ns at ``u_tile3``.
     - low
     - No change. The top's sign-off times the release into the tiles
       through the tiles' views.
     - sign-off recovery timing of the top
   * - F-10
     - Figures of the floorplan document did not match the layout (column
       height, utilization by two definitions, mouth counts before and after
       detailed routing).
     - low
     - The document was corrected, and each figure names its run and stage.
     - this review

Found later
-----------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - L-1
     - A register behind a closed clock gate whose reset net starts low never
       sees a reset edge in a simulation from random register values, so two
       tiles kept random frequency words and phases after reset.
     - medium
     - Every gate with a reset group behind it also opens while its reset is
       asserted, and the DAC register's gate stays open until the fill is
       complete.
     - sign-off gate simulation from random starts
   * - L-2
     - After a BIST session the first boundary was an overrun although the
       next ramp's load had finished before BIST began.
     - medium
     - ``load_ready`` is held low only while the SRAM ports are idle, and a
       complete load is ready again when BIST ends.
     - bench run ``sequence``
   * - L-3
     - After the first top clock tree three paths missed by up to 0.53 ns:
       the west tiles' outputs into a four-input adder, the west strobe
       copies through one shared gate, and the reset into the west tiles.
     - medium
     - Stage 10 registers one sum per tile pair, valid and ramp start are
       captured once per side, and each tile has its own reset release
       register at its pins.
     - sign-off slack of the top

Release 1.1 review
------------------

The figures and records of release 1.0 were read against the layouts and
reports of its release run. Four findings followed, each answered in
release 1.1.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R-1
     - The hand-off manifest of release 1.0 named commit ``1ec5eb1`` "with
       uncommitted changes", because ``--record`` had rewritten
       ``runs/signoff.csv`` before the views were built, so the manifest
       named no commit that held every input.
     - medium
     - The recorded figures are committed first, and the views are built
       from that commit. ``make handoff`` refuses a work tree that differs
       from HEAD before it builds anything, and the manifest states that
       the tree was clean at the commit that it names.
     - run ``release-1.1``
   * - R-2
     - The release record gave the verdict lines but no path, so a reader
       could not see which paths set the slacks.
     - low
     - ``make path-excerpts`` quotes the worst setup and hold paths of each
       level in func mode at the slow and fast corners and the worst shift
       path, and stops on a missing or unreadable report.
     - run ``release-1.1``
   * - R-3
     - The top's worst setup path (+0.095 ns at the slow corner) runs from an
       SRAM of pair 2, bank B, through a buffer, an AND and the bank select
       into the pair read register, and meets only because the capture
       clock arrives about 0.5 ns late through the pair's clock gate.
     - medium
     - The power work changed only the write side of the table pair, and
       the read path was kept no worse. Registering the SRAM output before
       the bank select was not needed, so the latency of the load and BIST
       read paths is unchanged. The path meets with +0.118 ns in release
       1.1.
     - runs ``power-03-sram-pins`` and ``release-1.1``
   * - R-4
     - The top's reset release reached the combiner's DAC registers through
       a string of about 17 buffers (5.1 ns, recovery slack +1.11 ns at the
       slow corner).
     - low
     - Explained in the floorplan document (Core reset). A tree built by the
       placement script was tried and not adopted, because it cost setup,
       hold and routing elsewhere while recovery already holds.
     - floorplan document, Core reset; sign-off recovery slack of run
       ``release-1.1``

Review of the power changes
---------------------------

The RTL changes of release 1.1 were worked through by a reviewer who had no
part in them, against the specification, cycle by cycle: each gated group
against its old load condition, the prepared increment under every order of
loads and strobes that the sequencer allows, the tile's gates in series,
reset entry and release, BIST entry and exit, and the SRAM pins when a write
meets a read. No case failed. Bounded model checks of the old against the
new RTL of the tile, the BIST port, the core port, the ring node, the
sequencer and the feeder, to depths of 22 to 30 clock cycles, found no
difference at the outputs. They ran outside the repository, with the
multipliers replaced in both versions, and are bounded, so they are evidence
and not a proof. The items below remained.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P-1
     - The specification's clock gating section said that stages 1 and 2
       are not gated, while the stage 1 sample and the delay line head now
       are.
     - low
     - The section names the registers of stages 1 and 2 that stay free.
     - this review
   * - P-2
     - No testbench run raises ``scan_en``, so the test enables of the new
       gates are not simulated on the RTL.
     - low
     - None in the RTL. The scan shift simulation shifts every chain of both
       routed netlists with ``scan_en`` high, through every gate. Scan
       capture is not simulated.
     - ``make check-scan-shift``
   * - P-3
     - Nothing checks that an SRAM's data and mask pins stay low unless that
       SRAM is written. A fault there would change only the SRAM's idle
       pins, which the mutant check sets aside.
     - low
     - None in the RTL. After release 1.1 a checker outside the design and
       its testbench is bound into each SRAM and run with every bench run:
       an SRAM that is not written must hold its data and mask pins at 0,
       and a write must mask one half and hold the other half's data pins
       at 0. It fails on three table pairs that break this.
     - ``make check-sram-pins`` and ``make test-sram-pins``, run
       ``sram-pins-01``
   * - P-4
     - The feeder's capture gate takes ``adc_valid`` straight from its port,
       and its clock pin sees the clock before the registers that the port
       budget counts from.
     - low
     - None needed. The gate's setup and hold checks are timed by the
       sign-off against the port budget at every corner.
     - sign-off slack of run ``release-1.1``

Release 1.2 review
------------------

The layouts and records of release 1.1 were read again before the spare
cells and the ECO of release 1.2. Five findings followed, and a sixth
(R-10) came from a probe written for the testbench.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R-5
     - The top's worst setup path (+0.091 ns, slow corner) ran from
       ``u_bist.bit_mask[8]`` to pair 0, bank B, ``A_BIST_BM[8]`` through
       thirteen ``buf_1`` and ``inv_1`` repeaters, with 6.95 ns of data path
       and slews up to 0.79 ns. The BIST write nets had been left to slew
       repair.
     - medium
     - Every BIST write net is built before global placement as a trunk
       buffer and one repeater per pair, the repeaters in a block at the
       east end of their strip (floorplan document, SRAM column). The
       worst path through a BIST write pin now has +2.93 ns of slack at the
       slow corner.
     - run ``eco-01-base``
   * - R-6
     - The flat timing check counted the top's port paths from a tile
       register, 0.065 ns off the clock-source reference that the view
       comparison uses.
     - low
     - Both checks read the same copy of the top's constraints, counted
       from the clock source. None of the flat check's groups times a port
       path, so its figures on the release 1.1 layout are unchanged. Note
       that the clock source lies a whole clock latency from the sign-off's
       reference register, so neither check can stand in for the sign-off's
       port budgets.
     - ``make check-flat-timing`` on the release 1.1 layout, and its
       bad-input case ``flat-timing-mean``
   * - R-7
     - Tile mutants 33 and 100 survived because no bench run showed them.
     - medium
     - The bench run ``prepared`` checks every scatterer's prepared boundary
       increment to its last bit, with phases held where a one-step error
       carries into the 12 phase bits in use, and strobes boundaries at the
       earliest advancing edge that a table load allows. It kills mutant 33.
       Mutant 100 cannot be killed by any run: scatterer 3's increment is
       right again one edge before the earliest strobe that the sequencer
       allows, and the same mutation in scatterer 4 fails the run. Mutant
       100 stays pending with that reason, and 106 and 110 with their proof.
     - bench run ``prepared``, the tile's mutant check of run
       ``eco-01-base``
   * - R-8
     - The ``power_up`` run passed at a start seed chosen for its start
       state.
     - low
     - ``make test`` runs the power-up start from the random states 2, 8, 9
       and 33, where the sign-off's bench keeps 33, and all four pass. In
       state 8 the core reset synchronizer starts low, the case that the
       chosen seed had avoided.
     - ``make test``
   * - R-9
     - The core reset's buffer string changed from run to run with the
       synchronizer's place (about 37 buffers, recovery +0.58 ns at the slow
       corner in release 1.1).
     - low
     - The synchronizer's flops stand firm at the middle of the logic
       column. The 298 reset pins then lie 4 to 14 buffers deep, and the
       worst recovery slack is +2.99 ns at the slow corner.
     - ``make reset-depth`` and the sign-off recovery slack of run
       ``eco-01-base``
   * - R-10
     - A random soak written to probe mutant 100, outside the bench, made the
       RTL differ from the model when ``bist_en`` rose so that the BIST
       port's first register was high on the last advancing edge of a table
       load. The sequencer takes the load as complete and the next boundary
       retunes, where the specification (BIST) called a load that overlaps
       BIST incomplete and the model overran. A sweep of BIST windows against
       loads and boundaries, also outside the bench, then showed the model
       one edge off at both ends of BIST. A boundary sample presented with
       the first high ``bist_en`` retunes in the RTL, and one captured as the
       second register falls overruns.
     - low
     - None in the RTL. In that case the shadows and prepared increments are
       complete, and the retune plays the right table. The specification
       (BIST) now gives the sequencer's rules by the edges that find either
       register high, and the model follows them.
     - bench run ``bist`` at S = 5 and S = 4, run
       ``bench-01-bist-load-edge``
   * - R-11
     - The README and run record ``release-1.2`` gave the clock insertion
       delay as 1.873 ns slow and 0.820 ns fast. Those are the base top's
       figures. The release run's clock-tree check on the ECO top printed
       1.877 and 0.821 ns, with the same skew (0.114 and 0.077 ns).
     - low
     - Both now give 1.877 and 0.821 ns and name the release run.
     - run ``release-1.2``, clock-tree figures
   * - R-12
     - Run ``antenna-02-strict-1.1`` says that its stricter copy of the
       kit's antenna deck holds every gate to the unprotected ratio. A
       three-gate test layout shows that the copy counts a net only until
       it reaches a diffusion, so it finds a driver joined by a higher metal
       but drops the protected limits (Ant.e, Ant.f) for every net already
       joined.
     - low
     - Release 1.2 was checked with the copy and with the kit's own antenna
       deck, and neither found a violation. Release 1.1 had the copy alone.
     - run ``drc-02-kit-deck-1.2``

ECO review
----------

The ECO of release 1.2 was worked through against the specification and its
own runs before its sign-off.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E-1
     - In front of the DAC register the patch would add five gate levels
       (1.12 ns at the slow corner) to stage 11, whose worst path into the
       register keeps +0.48 ns in the base.
     - high
     - The patch stands between the register and the port buffers, where
       the east output budget leaves 2.6 ns. ``dac_i[0]`` and ``dac_q[0]``
       keep +1.44 ns.
     - run ``eco-02-dac-range``
   * - E-2
     - The first mapping took an o21ai for a NOR of two active-low terms and
       inverted the condition. The sign-off's equivalence and RTL checks
       found ``dac_i[0]`` and ``dac_q[0]`` different from the changed RTL.
     - high
     - The mapping was rewritten, and a scratch script outside the
       repository evaluated it for all 16,384 register values before the
       next run. Both checks pass on it.
     - sign-off ``equiv`` and ``rtl`` of run ``eco-02-dac-range``
   * - E-3
     - The spare module has no tie-high cell, so a NOR made from an o21ai
       needs a high input that no tie gives.
     - low
     - A spare inverter whose input stays on its tie-low net drives the
       high input. A later module mix could carry a tie-high cell.
     - run ``eco-02-dac-range``
   * - E-4
     - A mapping that used the module's mux2 for the last OR stopped in
       detailed routing: with every other net held, its output pin had no
       access point left.
     - medium
     - The last OR is an o21ai with an inverted bit 0. A later ECO can meet
       the same stop on another pin, and the script then fails plainly
       rather than reroute a neighbour.
     - run ``eco-02-dac-range``
   * - E-5
     - The ECO's new wires run beside untouched clock nets, and the slow
       extraction gives the clock net ``clknet_3_1__f_clk_core`` 7.5 fF
       more, so the SRAM read of pair 0 launches 0.010 ns later and the top's
       worst setup slack falls from +0.056 to +0.046 ns.
     - low
     - None in release 1.2, where the path still meets. The ECO script
       routes with the clock nets held but not spaced from, so a later ECO
       near a clock trunk should check the clock arrivals that it moves.
     - run ``eco-02-dac-range``

Review of the 16-target derivative
----------------------------------

The derivative's plan (specification, The 16-target configuration, and the
floorplan document, The 16-target derivative, with the arrangement that they
rest on) was worked through against the requirements alone, for faults that
a failing case shows. The review ran after the first layout of run
``geneva16-01-first-pass`` had been built, not before it. It found no fault
in the tile's sizing (1,221 sites, 586.08 x 597.24 um, 68.0%), the strap
alignment of the mirrored tiles, the load's edges, the minimum ramp length,
the addresses, the mute bits or the chain lengths.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D-1
     - The plan gives each pair strip 13 rows. The pair pitch of 309.10 um
       is 81.77 rows, so the SRAM edges miss the row grid, and the floorplan
       removes the rows that the halos cut. At 327 rows no more than three
       strips could hold 13 whole rows. Each strip in fact holds 12 whole
       rows (45.36 um) in both configurations.
     - medium
     - The documents now say that the mouth of 69.14 um, with 164 tracks a
       layer, sets the column height, and that the strips hold 12 rows of
       cells. These hold the pair logic, as in release 1.2. The die stays.
     - row count in the final DEF of ``geneva16-01-first-pass`` and of
       ``eco-01-base``, and the placement and routing of both tops
   * - D-2
     - The derivative has no outline goal, and the floorplan document
       compared the core needed at the targets with the die (436,700 um2).
       Core against core, the outline at 68% and 62% needs 2,694,385 um2,
       374,800 um2 less than the core built, and no 2:1 die of that size
       holds the SRAM column.
     - low
     - The document compares cores, gives the outline at the targets
       (about 2.75 mm2) and says that no 20-target goal applies. The top's
       utilization stands pending. The outline goal joins the derivative's
       limits after this pass.
     - ``make check-utilization CONFIG=geneva16``, pending
       ``geneva16_top-utilization``
   * - D-3
     - The specification said that the derivative's DAC ports show release
       1.2's values in every cycle. In scan shift, or before the first
       reset, a DAC register that holds -8192 drives it on the port, where
       release 1.2 lifts every value after the register.
     - low
     - The specification and the interface description limit the claim to
       functional mode after a reset and state the other case.
     - bench run ``arith`` in both configurations and the derivative's
       equivalence check, both in functional mode. Shift mode is not
       simulated for it.
   * - D-4
     - The spare-cell rule said that modules beyond the lattice go to the
       area's edges and the top's narrow strips. On a staggered 110 um
       lattice a point between neighbouring sites has one module within
       100 um, so the lattice fails inside the area too.
     - low
     - The specification now says so. The placement script already adds a
       module wherever a sampled point has fewer than two (17 of the tile's
       50 and 58 of the top's 125).
     - placement log of ``geneva16-01-first-pass``: every sample has at
       least two modules within 100 um

Review of the derivative's outline
----------------------------------

The plan that brings the derivative top to its outline goal (Top-level
floorplan, The 16-target derivative: the core of 309 rows, mouths of
51.58 um, BIST repeaters at their pins with the write registers and trunks
in the south of the east strip, the rails' stacks out of the mouths after
placement, and the SRAM clock taps) was worked through against the
requirements and the trial layouts. The reading came after the trial layouts
of runs ``geneva16-02`` to ``geneva16-05`` had been built, which changed the
arrangement of the BIST write trees and of the SRAM clocks, and before the
adopted layout was signed off. It found no fault in the floorplan's sizes
(the column of 1,163.76 um in the core of 1,168.02 um), the BIST write fence
(53% full), the spare-cell rule, the grid's connectivity without the mouth
stacks, or the setup and hold of the paths into the SRAM pins.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D-5
     - The first layout at the goal met setup on the nominal extraction,
       +0.158 ns, and missed it by 0.290 ns at the slow corner's 1.12 times
       the wire capacitance, at ``u_combiner.dac_i[12]``. The placer had
       put the combiner's last stages into the strips of pairs 1 and 2, and
       one ``xnor2_1`` drove 817 um (0.186 pF, 2.43 ns of slew) from one
       strip to the other round the SRAMs.
     - high
     - The repair on the routed design takes a wire share of 0.012, which
       puts the slow corner's spread on the wires of paths near the target.
       A fence for the combiner in the logic column was tried and overflowed
       the mouths' west ends.
     - sign-off of run ``geneva16-06`` (+0.255 ns at the slow corner);
       ``make timing-top`` and ``make sram-reads`` time at the spread
   * - D-6
     - The plan quoted timing at nominal wire capacitance: +0.180 and
       +0.043 ns for the trial ``again`` read +0.071 and +0.042 ns at the
       corners' spreads, and a trial that read +0.343 ns after the clock
       tree fell to -0.010 ns at global route.
     - medium
     - Run records give the sign-off's figures, or the flow's own at the
       spread, and say where a figure is nominal.
     - runs ``geneva16-04`` to ``geneva16-06``
   * - D-7
     - The repairs removed all 138 BIST trunk buffers, since none was
       dont_touch. The 552 repeaters then hung on 254 nets that the repairs
       built, one of them 4,219 um and 0.758 pF with a slew of 2.366 ns at
       the slow corner, 94% of the kit's 2.507 ns.
     - medium
     - Trunk buffers fenced with their registers are dont_touch, and each
       drives its four repeaters (a ``sg13g2_buf_8`` takes 2.4 pF).
     - placement log of run ``geneva16-06`` (138 trunk buffers), sign-off
       electrical check
   * - D-8
     - The SRAM clock tap joined the capture gate's clock net without
       counting its loads, and was dont_touch. In one trial the gates of
       pairs 1 and 2 shared a leaf that the taps took to 7 loads; one more
       sink would break the kit's fanout limit of 8.
     - low
     - The tap climbs one level up the tree where the net already has eight
       loads, as pair 3's did in the adopted layout.
     - ``flow/top/clock.tcl``, sign-off electrical check

Review of release 1.3
---------------------

The flow, records and README of release 1.3 were read against the
requirements before the grade's work began.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R-16
     - The README had grown to 12.4 kB with two releases' tables, the full
       open-item list and the history.
     - low
     - One table of the current releases side by side, earlier releases in
       a line each, the history in the release note (8.1 kB).
     - the README
   * - R-17
     - The layout scripts used commands and options that are the layout
       program's own (the routed-design repair with its wire share, the
       extraction rules file, the optimizer's port-buffer option, the tree
       builder's skew bound), while the tools' README said that the scripts
       keep to OpenROAD's commands.
     - medium
     - Every such use, eight in all, found with each program's own help,
       stands in a procedure of the tools' layout file, which the README
       lists. Every released DEF and GDS kept its hash.
     - run ``flow-01-tool-commands``
   * - R-18
     - The production flow held 23 settings files of rejected outline trials
       and the options that only they set.
     - medium
     - Files and options removed; each trial's record names the commit at
       which it rebuilds as it ran. Every released DEF and GDS kept its
       hash.
     - run ``flow-02-trial-options``
   * - R-19
     - Release 1.3's record described its worst paths but quoted none.
     - low
     - The release record quotes the worst setup path at the slow corner
       and the worst hold path at the fast corner of each grade level.
     - run record ``release-1.4``

Review of the 165 MHz grade
---------------------------

The grade's plan (specification, The 165 MHz grade, with the floorplan
document's derivative section and the worst paths of release 1.3) was worked
through against the requirements before the grade's first layout. The cases
were timed on release 1.3's routed layouts at 6.06 ns, which miss by
0.431 ns in the tile and 0.410 ns in the top at the slow corner. The review
found no fault in the one-cycle SRAM read against the SRAM inputs (every pair
has room for an earlier SRAM clock), hold into the SRAMs (at least
+0.089 ns, which an earlier SRAM clock only raises), the advance enable and
strobe in flat timing (+0.504 ns and more at the tile pins), the BIST and
scan ports (+0.047 ns and more), the crossing and reset bounds (+2.865 ns and
more), the clock tree (2.093 ns of insertion delay, 0.099 ns of skew), the
static IR drop (about 0.6% at the higher current, an estimate), the latency
and the earliest strobe after a load, or the drop-in's die, pins and straps.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D-9
     - The tile misses on its inputs, not in its arithmetic. With the
       derivative's budgets, ``strobe`` (1.5 ns) reaches
       ``phase[31]`` of scatterer 2 through the retune multiplexer and the
       carry chain at -0.431 ns, and ``rst_core_n`` (2.5 ns) reaches the
       root clock gate, which stands 1.2 ns ahead of the registers, at
       -0.297 ns. The accumulator loop itself has +1.092 ns. The top
       delivers both far inside the budgets (0.54 and 1.23 ns).
     - high
     - The two budgets lose the 0.607 ns by which the period shrinks, to
       0.893 and 1.893 ns, so that the tile keeps the time inside that it
       has at 150 MHz. The advance enable keeps 1.5 ns.
     - sign-off of ``geneva16_165_tile``, the top's timing through the
       tile's view, ``make checks CONFIG=geneva16_165`` (flat timing of
       the broadcast paths)
   * - D-10
     - The load bus reaches ``u_tile3/load_word[62]`` 4.7 ns after the
       top's mean clock, against the tile's budget of 2.5 ns, with
       +0.086 ns left in flat timing at 6.06 ns. The tile has +2.250 ns on
       its load inputs, so a tile laid out again could lengthen them and
       still pass its own sign-off.
     - medium
     - The budget stays. The grade's tile keeps the derivative's load path,
       the top times the load pins through the tile's view, whose setup
       arcs carry the tile's own paths, and the repair at 6.06 ns sizes the
       drivers of the bus.
     - the top's sign-off at 6.06 ns, flat timing of ``load_*`` at all four
       tiles (``make checks CONFIG=geneva16_165``)
   * - D-11
     - The die is fixed, and the mirrored tiles' straps stay on the top's
       TopMetal1 grid only if the tile grows about the vertical channel, so
       the logic column gives the full growth. It has 1.52 um above its
       least width of 125 um, which allows 0.24% more cell area at 68%.
       The plan gave no area allowance.
     - medium
     - The grade's tile keeps the derivative's core of 621.60 x 563.22 um,
       and its utilization is read from the floorplan.
     - ``make check-utilization CONFIG=geneva16_165``, the floorplan's
       strap alignment in every orientation
   * - D-12
     - Both combiner stages miss at 6.06 ns on release 1.3's layout: stage
       10 by 0.234 ns and stage 11 by 0.410 ns. In stage 11, four small
       cells in the strips of pairs 1 and 2 take 2.16 ns of the 5.43 ns
       to carry the sum across the SRAM column to the DAC register.
     - medium
     - Synthesis and the repairs at the grade's period size the crossing,
       one buffered net from the logic column to the east strip.
     - sign-off of ``geneva16_165_top``, paths into ``u_combiner``
   * - D-13
     - The plan said that the reset bounds follow the period in both modes,
       while the shift mode constraints bound the resets by 25 ns, half the
       shift period.
     - low
     - The specification states the shift mode's reset bound as the
       constraints give it.
     - reading of the constraints
   * - D-14
     - Release 1.3's tile and the grade's tile would share the macro and
       GDS cell ``geneva16_tile`` with different outlines and timing.
     - low
     - The grade's tile is ``geneva16_165_tile``. Only the top keeps the
       derivative's name, for the drop-in.
     - the grade's hand-off (cell names of its GDS and LEF)

Review of release 1.4
---------------------

Three figures of the grade's top in run ``release-1.4`` had no traced
cause, and were read against release 1.3's top from the same run. The
released layouts stay as they are.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R-20
     - The static drop on VDD rose from 0.36% to 0.79% (VSS 0.54% to
       0.49%). All four worst nodes lie in pair 2's strip, whose rails are
       fed only in the logic column and the east strip, 875.5 um apart, in
       both releases alike. The grade's clock tree put a ``sg13g2_buf_16``
       and a ``sg13g2_buf_8`` of its upper levels side by side on one VDD
       rail 276 to 312 um from the west feed, 102.5 uW of the rail's
       246 uW. The grid of both releases is the same shape for shape.
     - low
     - In a respin, the clock tree's upper buffers stay out of the pair
       strips, or each strip rail gets one stack in the middle of its
       mouth. Not tried; 0.79% is inside the 1.5% per level.
     - run record ``review-01-release-1.4``
   * - R-21
     - Global-route overflow of 627 and 431 tracks against 124 and 261.
       The router took the clock tree's spacing rule off 35 clock nets in
       release 1.3 and off none in the grade. Re-routes of the grade's
       database gave 460 without the two SRAM input buffers and 353 with no
       spacing rule, so the figure follows the router's course rather than
       any one change. After the repairs the grade keeps more at the west
       ends of the mouths of pairs 0 and 2 and over the SRAM bodies.
     - low
     - None for the route, which detailed routing closes. A respin that
       wants release 1.3's level routes the clock nets in the mouths
       without the spacing rule, judged after the repairs, by region.
     - run record ``review-01-release-1.4``
   * - R-22
     - The worst setup path ends on ``dac_i[11]`` (+0.212 ns) through a
       120.3 fF net that a ``sg13g2_a21o_2`` drives 592 um from pair 2's
       strip to the DAC register in the east strip; release 1.3's ends on
       ``dac_i[10]`` (+0.255 ns) through 81.7 fF from a ``sg13g2_nand2_2``
       471 um away. The cone stands in the logic column and pair 2's strip,
       since the SRAM banks and their back gap lie between it and the
       register.
     - low
     - In a respin, the last gate of each DAC bit, or a buffer sized for
       the wire, stands beside the register. Not tried.
     - run record ``review-01-release-1.4``; run ``eco-04-clip-flag``,
       path by path

Review of the DAC clip flag
---------------------------

The requirements, the plan's section on the flag and the specification's
section The DAC clip flag, with the base sections that it changes, were
read before the first ECO layout by a reviewer who had no part in them. The
findings were checked and the specification corrected. Each row gives the
test or run that covers it; the ECO's record is ``eco-04-clip-flag``.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D-15
     - The held bit has no reset, but the spare flop's reset is tied low
       and the modules have no tie-high cell, so the flop would stay at 0.
       Giving it the core reset would lose a copied clip when the core
       resets before the ring side takes the copy.
     - medium
     - The flop's reset pin is driven high by a spare inverter whose input
       stays on its tie-low net; the specification says so.
     - the ECO's equivalence with the changed RTL; bench run ``clip_channels``
   * - D-16
     - The saturation conditions alone are functions of the stage 10 sums,
       which hold stale values after a reset and while advance is low, so
       an unqualified event would report clips that never reach the DAC.
     - medium
     - The event is qualified by the next value of ``dac_valid``, high
       exactly when the DAC register takes a result, tapped from the
       register's D net.
     - the ECO's equivalence; bench runs ``clip_take`` and ``clip_resets``
   * - D-17
     - r = -8192 and r = -8193 differ only for 128 values of ``z``, so a
       net found by uniform random simulation could be r <= -8193, and
       ``z`` = -1048512 would set no flag.
     - medium
     - The net search puts most vectors at the rounding boundaries of both
       limits; equivalence proves the chosen nets.
     - the ECO's equivalence; bench run ``clip_codes``
   * - D-18
     - The clear's reply must show an event that arrives with it, so the
       reply's bit 25 is the sticky bit's next value, a change to the base
       register ``ring_out_data[25]`` that also takes the held bit across
       the crossing.
     - medium
     - The change lists the reply's multiplexer; the crossing check of the
       ECO levels names the held bit's flop as a qualified held word.
     - bench run ``clip_clear``; the sign-off's crossing check
   * - D-19
     - The new logic taps the saturation cone, which holds the top's worst
       setup path (+0.212 ns at 6.06 ns), and no base cell can be resized.
     - high
     - The stage places the accumulator at the spare flop that leaves the
       most estimated time on the tapped paths, with the wire's cost by
       the driver's strength, and selects the latest channel through one
       multiplexer. The sign-off's timing judges the result.
     - the sign-off of both ECO levels; the ECO's record, path by path
   * - D-20
     - The ring node's sticky flags are clocked behind a gate whose enable
       is the arrival of an event or a clear, so a flop moved to their leaf
       could miss an arrival.
     - medium
     - The sticky bit's flop moves to an ungated ``clk_ring`` leaf of the
       ring node's output register, and its next value holds it.
     - bench runs ``clip_channels`` and ``clip_clear``; the ECO's equivalence
   * - D-21
     - Any touched net at the kit's fanout limit of eight, a clock leaf
       included, would break the electrical check.
     - medium
     - The stage takes only nets, reset leaves, scan enable leaves and a
       clock leaf with at most seven loads.
     - the sign-off's electrical check
   * - D-22
     - A touched net with base wiring on Metal5 cannot be routed again
       below it, and the plan and the specification named the layers
       differently.
     - medium
     - A net that only gains loads keeps its base wiring, fixed for the
       router, and gains a branch below Metal5; a net that loses a pin is
       routed again and must have no Metal5 wiring. The first ECO layouts
       routed tapped nets again and lost their Metal5 wires, which the
       frozen check found (run ``eco-04-clip-flag``).
     - the sign-off's frozen check of Metal5, TopVia1 and TopMetal1
   * - D-23
     - A core reset also drops a snapshot copied in the last four
       ``clk_ring`` cycles before the ring side sees it, and a ring reset
       drops a snapshot copied before the core sees it, which the text of
       the flag did not say.
     - medium
     - The specification gives both losses, as for the other sticky events.
     - bench runs ``clip_resets``
   * - D-24
     - The age bound of 373 ns leaves out the crossing's own bound of one
       ``clk_core`` period, and nothing bounded the age after a ring reset.
     - low
     - The specification gives 380 ns and 360 ns, and 627 ns and 584 ns
       from a ring reset's release.
     - bench run ``status``, whose tolerance covers the bound
   * - D-25
     - The held word is stable at the ring side's take only while four
       ``clk_ring`` periods are shorter than 31 ``clk_core`` periods, and
       no document gave the ring clock a lower bound.
     - low
     - The specification gives 19.4 MHz and 21.3 MHz as the least ring
       clock; it runs at 25 MHz.
     - not simulated below 25 MHz

Review of release 1.5
---------------------

Three points of release 1.5 were taken up after its release. The released
layouts stay as they are.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R-23
     - On the released form the sign-off's default draw put no mutant in
       the flag's logic, and the 71 hand-made mutants ran on an earlier form,
       outside the project, so the bench's strength on the flag was
       unmeasured.
     - medium
     - The sign-off's check ran with seeds 2 to 6 at both ECO levels. Three
       distinct mutants fell in the flag's logic, the same at both levels,
       and all were caught, one (``~negative`` stuck at 0 in the rounding)
       only by the further bench, which does not count at a release. None
       fell in the held bit, the sticky bit or bit 25. Listed as weaknesses.
     - run ``mutants-02-clip-flag``; the release record's line on the
       hand-made mutants
   * - R-24
     - On release 1.3's ECO top the I too-low tap ``net4288`` keeps its
       base driver and gains a branch, which takes 0.21 ns from the base
       path into ``dac_i[12]`` (+0.318 to +0.105 ns). The new path into the
       accumulator has +0.034 ns.
     - low
     - For the next metal-only ECO a spare buffer at the tap carries the
       branch, so the base path sees one pin. The specification's section
       Spare cells and ECOs gives the rule.
     - the specification; run ``eco-04-clip-flag``
   * - R-25
     - A dry run of CI at ``cd53e3f`` took 41.6 min on a loaded machine, and
       the 8-target derivative adds two levels. Alone on the machine the
       same CI at ``9c69f6c`` took 3,055 s (50.9 min) with a mean load
       average of 2.9 on 15 cores, since every step ran in turn.
     - medium
     - Once every configuration's sources stand, the layouts run at eight
       threads beside three lanes of the sign-off's function checks at four
       threads each. No check is dropped, and the layouts keep the thread
       count at which the released bases repeat their hashes. With
       ``geneva8`` in, CI took 1,566 s (26.1 min), with a mean load of 7.2
       and at most 14.1.
     - run ``ci-01-lanes``

Review of the 8-target derivative
---------------------------------

The requirements, the plan's section on the 8-target derivative and the
specification's sizing, table sequencer, clip flag and 16-target sections,
with the released floorplan document, were given to a reviewer who had no
part in them before any layout of the derivative. The report arrived after
one trial placement (run ``geneva8-02-floorplan``). The findings were checked
against the RTL and the layouts, and the specification and the floorplan
document were corrected. Row D-34 was found by that trial placement, not by
the review.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D-26
     - Two columns of pairs with their side halos touching merge the strips
       of each row into one channel of 1,589 um, open only at its outer
       ends, where about 700 nets meet 488 tracks.
     - high
     - A gap of 119.92 um between the pair columns gives every strip two
       mouths of its own. The floorplan check holds the gap to at least 90%
       of the flow's setting.
     - ``make mouths-top CONFIG=geneva8``; the floorplan check; run
       ``geneva8-02-floorplan``
   * - D-27
     - Strip rails fed only at the row's outer ends would span 1,589 um, and
       a rail's drop grows with the square of its span (estimate 2.2% on
       VSS).
     - medium
     - The rails keep their stacks in the gap, since the mouth stacks are
       taken out only within each pair's own width, so no rail spans more
       than 794 um between feeds.
     - the sign-off's static IR drop of ``geneva8_top``; run
       ``geneva8-03-first-pass``
   * - D-28
     - The plan's row reaches about 2.39 mm2 at best, against the 2.19 mm2
       that the targets give, because the tiles' row and the pair grid set
       the height and the 2:1 rule the width.
     - medium
     - The floorplan document derives every candidate's die. The adopted die
       is 2.589 mm2, 18% over the outline at the targets, which stays open
       until the outline goal joins the limits.
     - run ``geneva8-02-floorplan``; the README's open items
   * - D-29
     - The 160-bit pass-through bus in the strip under the tiles would need
       about 102 um of strip in place of about 60, and its first stage has
       no room at the tiles' height.
     - medium
     - The bus keeps its pins over the SRAM bodies of the pair grid, 6 um
       inside each, its stages in the west and east lanes there, and crosses
       on Metal5. The strip under the tiles is 44.40 um.
     - the floorplan check of the port sides; the sign-off's timing of the
       capture paths
   * - D-30
     - West-edge tile pins in a row of R0 and MY tiles put two tiles' 314
       nets into one channel, the four clock pins cannot meet at one point,
       and MX or R180 would turn the pins north.
     - medium
     - The tile's signal pins stand on its south edge, the tiles in R0 and
       MY in turn, width plus channel a whole number of half strap pitches,
       and each two neighbours' clock pins meet at their channel. The clock
       port stands under the gap, which leads it north to the strip between
       the two meeting points.
     - the floorplan check and its bad inputs (``make test-checks-row``);
       the clock-tree check
   * - D-31
     - A register added in the load path or the BIST read path, which the
       plan's wording allows, would move the load's completion to edge 7,
       so ramps of 8 samples would overrun, and the BIST read data to
       c + 4.
     - high
     - No stage is added. The floorplan document names the existing
       registers, the pair read register in its strip and the tile load
       register in the tile, and the specification's edges stand.
     - bench runs at S = 2 (``prepared``, ``sequence``, ``bist``); flat
       timing of the load paths
   * - D-32
     - Stage 10 of the combiner adds tiles 0 and 2, and 1 and 3, and the
       feeder's west copies go to tiles 0 and 2, so a row ordered 0 to 3
       would join each pair of sums across 1,094 um.
     - low
     - The row is ordered 0, 2, 1, 3 from west to east. The RTL keeps its
       pairing.
     - the floorplan check of the tile order; flat timing
   * - D-33
     - The clip flag's held bit, as release 1.5's own register, would be a
       crossing that the shared crossing list does not name.
     - low
     - As ordinary RTL the held bit is bit 24 of the held status word and
       the sticky bit a fourth bit of the sticky vector, both behind their
       gates, so the shared crossing entry covers it. The specification
       and the interface description say so.
     - the sign-off's crossing check; bench runs ``clip_channels`` to
       ``clip_resets``
   * - D-34
     - The clip event taken straight from the stage 10 sums reached
       ``clip_seen`` in the sequencer at -0.600 ns at placement, since the
       rounding and range test take 5.4 ns before the wire.
     - high
     - The combiner registers the event beside the DAC register, and the
       sequencer counts it one edge late and adds it to the snapshot, so
       the status is the same in every cycle.
     - the sign-off's timing; bench runs ``clip_take`` and ``clip_clear``;
       equivalence of both netlists

The review also worked these cases through and found them to hold at S = 2:
a play of 128 ramps, a refused request of 129 and a play of length 1; the
load's completion at edge 6 against the shortest ramp of 8 samples and the
earliest strobe after a load; a swap after the 128th ramp and an overrun;
ring writes to every address from 0 to 255; mute bits 7:0 with bits 19:8
ignored; the clip flag's cases D-16, D-17 and D-23 to D-25 (D-15 and D-19 to
D-22 concern spare cells and lapse); the straps of the tile on the top's
grid; the BIST write trees; the clock insertion and skew; the SRAM inputs
from the sequencer; and the ring's budgets. The bench runs of the
configuration cover the function cases, and run ``geneva8-03-first-pass``
the layout ones.

Review of the core reset at the SRAM pins
-----------------------------------------

A reset of the core domain alone must leave every SRAM word as it was, and
the grade's function must be checked at its own clock. These faults of
release 1.5's sources were found against those rules, with two that the
new layouts brought up (R-28 and R-29).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R-26
     - The synchronized core reset cleared the sequencer's write and read
       registers, the BIST port registers, the feeder's advance and the core
       port's command registers as soon as ``rst_core_n`` fell. With a ring
       write on the pins and the reset 300 ps before the edge that samples
       them, every pin group of that SRAM moved between edges, inside its
       setup and hold window, so that a half word, another word or another
       SRAM could be written. A register whose input was cleared so close to
       its edge could also take a wrong value and pass it to the pins one
       cycle later. No flag reports such a change.
     - high
     - Those units take a copy of the core reset whose assertion passes two
       more ``clk_core`` flops and which releases on the synchronized
       reset's edge (specification, Reset). They run on for some edges
       after ``rst_core_n`` falls, so an access on the pins is made whole,
       and behave from the release on as before.
     - the bench's check that no SRAM input pin moves off a ``clk_core``
       edge, in every run; the ``core_reset`` run's resets at offsets
       within the cycle; the SRAM reset check on every top's netlist; the
       sign-off's crossing check
   * - R-27
     - The grade's design descriptions copied the derivative's, so its
       bench, gate-level, coverage and mutant runs ran ``clk_core`` at
       6.667 ns, and the rules that depend on the ratio of the clocks were
       never run at 6.06 ns.
     - medium
     - The grade's descriptions give ``clk_core`` at 6.06 ns, period and
       target.
     - run ``bench-02-grade-clock``
   * - R-28
     - Laid out from RTL with the clip event taken straight from the stage
       10 sums, the form of release 1.5's ECO, the grade's top with the flag
       ended its routed repair at -0.168 ns into the DAC register.
     - medium
     - The combiner registers the event, as at 8 targets (D-34), and the
       status is the same in every cycle.
     - the flag's further bench runs; the sign-off's timing
   * - R-29
     - The clocked copy of R-26 still entered its registers through their
       asynchronous clear pins. The timer leaves preset and clear arcs off,
       so only recovery and removal were timed there, and the path from the
       copy's flops through the reset tree, the clear arcs and the SRAM
       input logic was not. With the arcs on it reached the SRAM pins up to
       10.5 ns after the edge that asserted it, and on the grade's top with
       the clip flag 1,028 pins were late for the next edge (-3.276 ns), so
       that a write presented at that edge could touch another word or half
       of one.
     - high
     - The registers take the copy as a synchronous clear, through their
       data inputs, one edge later (specification, Reset). The scan mode's
       choice of the copy is a cell kept from synthesis, one for each unit,
       so that no logic reads the reset port beside it and each clear net
       starts beside its unit.
     - the SRAM timing check, with the clear arcs on, at both corners and
       in both modes, on every top; the SRAM reset check, which refuses any
       asynchronous clear in the SRAM cones; the ``core_reset`` run's BIST
       writes at the first three edges of a core reset
