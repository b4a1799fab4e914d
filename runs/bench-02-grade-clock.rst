Bench run 02: the 165 MHz grade's function at its own clock
===========================================================

The grade's design descriptions were copies of the derivative's, so their
``clk_core`` gave 6.667 ns, and the sign-off's bench, gate-level, coverage
and mutant runs of ``geneva16_165_tile``, ``geneva16_165_top`` and
``geneva16_165_top_eco`` ran the core at 150 MHz against a ring clock of
40 to 41.3 ns. Only the power workload gave 6.06 ns. The generator of the
grade's sources now writes the grade's period into both descriptions, as
``period_ns`` and ``target_ns``, and the project's bench takes its period
from them as well.

The sign-off runs of run ``reset-01-sram-pins`` on the three levels serve as
this run. Each check below passed, and the bench check printed::

   clock/clk_core: period_ns is 6.06; the runs applied 6.06 ns

.. list-table::
   :header-rows: 1

   * - Check
     - ``geneva16_165_tile``
     - ``geneva16_165_top``
     - ``geneva16_165_top_eco``
   * - Bench, 12 runs on RTL
     - pass
     - pass
     - pass, and the flag's 5 further runs
   * - Gate-level, 12 runs on the synthesized and the routed netlist
     - pass
     - pass
     - pass
   * - Lines, branches
     - 100%, 100%
     - 100%, 99.0% (308 of 311)
     - 100%, 99.1% (314 of 317)
   * - Mutants, all and control
     - 30 of 30, 19 of 20
     - 30 of 30, 20 of 20
     - 30 of 30, 20 of 20

The branches left are the ``scan_mode`` arms of the reset synchronizers and
of the tiles' reset muxes, which the bench never takes. The tile's one
surviving control mutant is 107, pending as before (scatterer 2's
``shadow_loaded`` stuck at 1, which changes no output). No check failed at
the grade's clock, so nothing was mended for it.
