Run ci-01: CI time with the 8-target derivative
================================================

A dry run of ``.ci/run`` at commit ``cd53e3f`` took 41.6 minutes on a loaded
machine (design review, R-25), and the 8-target derivative adds two levels.
Each run below is ``.ci/run`` on a fresh clone with an empty build folder and
an empty home, alone on the machine's 15 cores, with its load average read
every minute. A first run of the same commit before the change, with layout
jobs of the derivative running beside it, took 2,738 s, less than the run
alone for a cause that was not traced, and is not used.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - CI
     - Time
     - Load average, mean and highest
   * - before, nine levels
     - ``9c69f6c``
     - every step in turn, function checks at eight threads
     - 3,055 s (50.9 min)
     - 2.9, 4.6
   * - with ``geneva8``, two lanes (trial)
     - ``2f5b135``
     - the layouts beside one lane of function checks at four threads
     - stopped at 26 minutes; the layouts had ended at about 24 and about
       half the function checks were left
     - not kept
   * - with ``geneva8``, four lanes
     - ``f23010b``
     - the layouts beside three lanes of function checks at four threads
     - 1,903 s (31.7 min)
     - 6.1, 13.8
   * - with ``geneva8``, four lanes balanced
     - ``e54b49d``
     - as above, the 165 MHz tile's function checks in the first lane
     - 1,566 s (26.1 min)
     - 7.2, 14.1

Every run that finished passed. In each of their clean builds the DEF and
GDS of releases 1.2 to 1.5 (18 files) equal their release hashes, and in
both runs with ``geneva8`` its GDS of both levels equal those of run
``geneva8-03-first-pass``. No check was dropped: the lanes run the same
commands as the serial CI, and the layouts keep eight threads, at which the
bases of the ECO levels repeat their recorded hashes.

In the four-lane run each lane ended at about these times after the sources
were built, from the output folders' times:

.. list-table::
   :header-rows: 1

   * - Lane
     - Contents
     - Ended
   * - layouts
     - every level's flow, early sign-off, equivalence, floorplan, frozen,
       drop-in and gate checks, hand-offs into the CI folder
     - 24 min
   * - function, block
     - the bench runs, SRAM pin checks, mutant proofs, and the 20-target
       block's and release 1.2's function checks
     - 12 min
   * - function, 16 targets
     - both 16-target levels, release 1.5's top at 150 MHz (15 min of it)
     - 28 min
   * - function, 165 MHz and 8 targets
     - both levels of the grade and of ``geneva8`` (the top's 12 min of it)
     - 32 min

The sign-off's function runs of the tops with a further bench are the
longest single steps, since their mutants run every further run too. The
layouts are mostly single-threaded, so four lanes of eight and three times
four threads kept the load average under the 15 cores throughout.
