Runs
====

Each row is one run of the flow or of the sign-off that decided something.
Slacks are in ns at the slow corner for setup and the fast corner for hold,
with 5% on-chip variation and the specification's uncertainty. Area is the
standard-cell area without fill. A record of each run is in the file named in
the first column. Top runs that stop before sign-off give the flow's own
timing of each mode with that mode's constraints.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Cells
     - Area (um2)
   * - ``tile-01-first-route``
     - tile, S = 5
     - sign-off
     - +0.202
     - 0
     - +0.055
     - 0
     - 0
     - 21,976
     - 298,583
   * - ``top-01-timing-modes``
     - top
     - global route
     - +0.225
     - 0
     - +0.090
     - 80
     - not routed
     - 9,511
     - not recorded
   * - ``top-02-congestion``
     - top
     - global route
     - +0.141
     - 0
     - +0.098
     - 0
     - not routed
     - 9,621
     - not recorded
   * - ``top-03-clock-tree``
     - top
     - global route
     - +0.189
     - 0
     - +0.105
     - 0
     - not routed
     - 9,681
     - not recorded
   * - ``top-04-route-signoff``
     - top
     - sign-off
     - +0.237
     - 0
     - +0.105
     - 0
     - 0
     - 10,242
     - 175,930
   * - ``tile-02-signoff``
     - tile, S = 5
     - sign-off
     - +0.180
     - 0
     - +0.054
     - 0
     - 0
     - 22,112
     - 299,599
   * - ``top-05-signoff``
     - top
     - sign-off
     - +0.227
     - 0
     - +0.066
     - 0
     - 0
     - 10,281
     - 175,431
   * - ``mutants-01``
     - tile and top
     - bench, coverage and mutants
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
