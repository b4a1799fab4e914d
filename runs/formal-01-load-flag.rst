Formal run 01: the prepared increment's load flag, mutants 100, 106 and 110
===========================================================================

Release 1.1 gave each scatterer a flag, ``shadow_loaded``, that opens the
prepared increment's clock gate on the advancing edge after a shadow load.
The sign-off's mutant check left three mutants of it alive in the tile
(run ``power-06-candidate``), listed in ``signoff/pending``: 100 (the flag
inverted), 106 (the flag never reset) and 110 (the flag stuck at 1). The
rows said that 106 and 110 change no output by reasoning, but that the
sign-off's proof gave no answer in its time and none of the project's was
run. Earlier proofs by the equivalence checker of the same increment's load
(tile mutants 91, 93 and 104, run ``mutants-01``) gave no answer either, so
this run uses SymbiYosys with Yices.

The proof
---------

``make prove-mutants`` writes, with
``tests/formal/scatterer_mutants.py``, two copies of
``rtl/geneva_scatterer.sv``: the original and one mutant, each with its
stage 1 to 3 registers on added output ports and nothing else changed. The
mutant's change must apply exactly once, or the script stops. The miter
``tests/formal/scatterer_miter.sv`` drives both with the same free inputs:
clock, reset, strobe, load select and load word, each free on every solver
step (the clock gates are the project's latch model of the kit's gate,
with several clocks modelled). The only assumption is that the reset is held
until the first advancing edge has passed: the tile's root gate is open in
reset and the top's reset synchronizer releases the core reset two clock
edges after its port, so every start of the block has such an edge. From
then on the miter requires every
stage 1 to 3 register to agree between the two copies, except the mutant's
own flag, with two lemmas of the original: the mutant's flag is set wherever
the original's is, and without a load on the last advancing edge the
prepared increment equals the shadows' sum. Stages 4 to 6 are the same
logic in both copies and read only ``phase``, ``gain_active``,
``enable_active`` and ``strobe_s4``, which the proof holds equal, so the
outputs are equal too. The proof covers one scatterer with free inputs,
which includes every scatterer of every tile, whatever drives it.

Result::

   prove-mutants: prove_110: successful proof by k-induction
   prove-mutants: prove_106: successful proof by k-induction
   prove-mutants: cover: Reached cover statement in step 7 at scatterer_miter: scatterer_miter.sv:65.5-65.82
   prove-mutants: prove_100 refuted as it must be: failed assertion scatterer_miter._witness_.check_400 at scatterer_miter.sv:69.7-69.43 step 5
   prove-mutants: PASS, mutants 106 and 110 change no output of the scatterer

Both proofs are complete (base case and induction step at depth 12), not
bounded. The cover shows a trace from the reset to a boundary with a
nonzero phase and the tone enabled, so the assumption does not make the
proof vacuous. Mutant 100 is the bad input: the same miter refutes it by a
trace from the reset, in which a shadow load at one advancing edge leaves
the mutant's prepared increment one advancing edge behind the original's.
A strobe at the second advancing edge after the last shadow load would
read the difference; whether the sequencer can strobe there is the open
question of that mutant's pending row, and this run does not settle it.

What changes
------------

The rows ``geneva_tile-mutant-106`` and ``geneva_tile-mutant-110`` stay in
``signoff/pending``, since the sign-off's mutant check still counts them
as survivors, and now name this proof. Mutants 33 and 100 still want a
bench run, which the locked testbench does not have. ``make ci`` runs the
proofs.

Not checked
-----------

* The proof is on the RTL of one scatterer. The routed netlists are tied to
  the RTL by the sign-off's equivalence check, not by this proof.
* Scan mode: ``scan_en`` is held at 0, as in the sign-off's mutant check.
* The reset is assumed to be held over at least one advancing edge at the
  start. A start without any clock edge in reset was not proved. A first
  version of the miter held it for four edges and also passed.
