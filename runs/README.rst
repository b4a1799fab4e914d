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
   * - ``top-06-column``
     - top, first tile outline
     - global route
     - +0.140
     - 0
     - +0.096
     - 432
     - not routed
     - 9,893
     - not recorded
   * - ``top-07-east``
     - top, first tile outline
     - global route
     - -0.597
     - -2.349
     - +0.090
     - 258
     - not routed
     - 10,220
     - not recorded
   * - ``top-08-tall``
     - top
     - global route
     - +0.056
     - 0
     - +0.100
     - 310
     - not routed
     - 10,106
     - not recorded
   * - ``tile-03-tall``
     - tile
     - sign-off
     - +0.299
     - 0
     - +0.077
     - 0
     - 0
     - 22,100
     - 299,680
   * - ``top-09-split``
     - top
     - routed
     - +0.196
     - 0
     - +0.101
     - 77
     - 0
     - 10,675
     - not recorded
   * - ``top-10-goal``
     - top
     - sign-off
     - +0.095
     - 0
     - +0.072
     - 106
     - 0
     - 9,941
     - 176,540
   * - ``release-1.0``
     - tile and top, commit ``1ec5eb1``, clean checkout
     - sign-off and release
     - +0.299, +0.095
     - 0
     - +0.077, +0.072
     - 0, 106
     - 0
     - 22,100 and 9,941
     - 299,683 and 176,545
   * - ``antenna-01-tile-edge``
     - top
     - antenna check
     - unchanged
     - unchanged
     - unchanged
     - unchanged
     - unchanged
     - unchanged
     - unchanged
   * - ``handoff-01-views``
     - tile and top, layouts of ``tile-02`` and ``top-05``
     - hand-off views
     - +0.180, +0.227
     - 0
     - +0.054, +0.066
     - 0
     - 0
     - 22,112 and 10,281
     - 299,599 and 175,431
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
   * - ``power-01-baseline``
     - tile and top, layouts of ``release-1.0``
     - power report
     - unchanged
     - unchanged
     - unchanged
     - unchanged
     - unchanged
     - unchanged
     - unchanged
   * - ``power-02-hold-registers``
     - tile and top, commit ``6828cda``, four threads
     - sign-off
     - +0.122, +0.135
     - 0
     - +0.058, +0.068
     - 3, 58
     - 0
     - 22,115 and 9,287
     - 298,610 and 170,610
   * - ``power-05-tile-root-gate``
     - tile and top, commit ``6323f8e``
     - sign-off
     - +0.078, +0.008
     - 0
     - +0.053, +0.067
     - 1, 15
     - 0
     - 22,352 and 10,108
     - 301,950 and 174,920
   * - ``power-06-candidate``
     - tile and top, commit ``f0c8944``
     - sign-off and own checks
     - +0.422, +0.091
     - 0
     - +0.037, +0.095
     - 1, 30
     - 0
     - 22,743 and 10,443
     - 302,730 and 178,650
   * - ``release-1.1``
     - tile and top, commit ``36625d7``, clean checkout
     - sign-off and release
     - +0.422, +0.091
     - 0
     - +0.037, +0.095
     - 1, 30
     - 0
     - 22,743 and 10,443
     - 302,727 and 178,653
   * - ``handoff-02-view-reference``
     - tile and top, layouts of ``release-1.1``
     - view comparison
     - unchanged
     - unchanged
     - unchanged
     - unchanged
     - unchanged
     - unchanged
     - unchanged
   * - ``antenna-02-strict-1.1``
     - tile and top, GDS of ``release-1.1``
     - stricter antenna deck, by hand
     - unchanged
     - unchanged
     - unchanged
     - unchanged
     - 0 antenna violations
     - unchanged
     - unchanged
   * - ``sram-pins-01``
     - top, RTL of ``36625d7``
     - bench runs with an SRAM pin checker
     - unchanged
     - unchanged
     - unchanged
     - unchanged
     - unchanged
     - unchanged
     - unchanged
   * - ``formal-01-load-flag``
     - tile, RTL of one scatterer
     - proofs of mutants 106 and 110
     - unchanged
     - unchanged
     - unchanged
     - unchanged
     - unchanged
     - unchanged
     - unchanged
   * - ``handoff-03-shift-mode``
     - tile and top, layouts of ``release-1.1``
     - view comparison in shift mode
     - unchanged
     - unchanged
     - unchanged
     - unchanged
     - unchanged
     - unchanged
     - unchanged
   * - ``drc-01-kit-deck-1.1``
     - tile and top, GDS of ``release-1.1``
     - the kit's whole DRC deck and density, by hand
     - unchanged
     - unchanged
     - unchanged
     - unchanged
     - density fails at both levels; 8,192 off-grid SRAM pin shapes at the top
     - unchanged
     - unchanged
   * - ``eco-01-base``
     - tile and top, commit ``df63365``, clean checkout
     - sign-off of the base of release 1.2
     - +0.642, +0.056
     - 0
     - +0.043, +0.078
     - 4, 36
     - 0
     - 24,046 and 12,492, spares included
     - 317,549 and 202,384
   * - ``eco-02-dac-range``
     - top, ECO on the base of ``eco-01-base``
     - sign-off of the ECO, in the working folder
     - +0.046
     - 0
     - +0.078
     - none, only the touched nets routed
     - 0
     - 12,492, no cell changed
     - 202,384
   * - ``release-1.2``
     - tile, base top and ECO top, commit ``4c3152b``, clean checkout
     - sign-off and release
     - +0.642, +0.056, +0.046
     - 0
     - +0.043, +0.078, +0.078
     - 4, 36 (base)
     - 0
     - 24,046 and 12,492
     - 317,549 and 202,384
   * - ``drc-02-kit-deck-1.2``
     - tile and ECO top, GDS of ``release-1.2``
     - the kit's whole DRC deck, density and both antenna decks, by hand
     - unchanged
     - unchanged
     - unchanged
     - unchanged
     - density fails at both levels; 8,192 off-grid SRAM pin shapes at the
       top; 0 antenna violations
     - unchanged
     - unchanged
   * - ``bench-01-bist-load-edge``
     - tile and top at S = 5 and S = 4, RTL of ``82cefc5``
     - bench, coverage and mutants
     - unchanged
     - unchanged
     - unchanged
     - unchanged
     - unchanged
     - unchanged
     - unchanged
   * - ``geneva16-01-first-pass``
     - derivative tile and top, commit ``5e9a684``, working folder
     - first sign-off of the 16-target derivative
     - +0.278, +0.026
     - 0
     - +0.033, +0.068
     - 1, 144
     - 0
     - 20,150 and 13,013, spares included
     - 266,390 and 208,060
   * - ``power-07-derivative``
     - derivative tile and top against release 1.2, layouts of
       ``geneva16-01-first-pass`` and ``release-1.2``
     - power report
     - unchanged
     - unchanged
     - unchanged
     - unchanged
     - unchanged
     - unchanged
     - unchanged
   * - ``handoff-04-reset-arc``
     - tile at S = 5 and S = 4 in their tops, layouts of commit ``0575324``
     - view comparison and trace of the reset arc
     - unchanged
     - unchanged
     - unchanged
     - unchanged
     - unchanged
     - unchanged
     - unchanged
   * - ``geneva16-02-mouths``
     - derivative top, variant ``mouths``
     - global route
     - -0.009
     - -0.009
     - +0.092
     - 144, 261
     - not routed
     - 11,860
     - not read
   * - ``geneva16-03-bist-trees``
     - derivative top, variants ``pins`` and ``trunks-stacks``
     - global route
     - +0.022, +0.188
     - 0
     - +0.100, +0.067
     - 120, 190 and 192, 233
     - not routed
     - 11,697 and 11,943
     - not read
   * - ``geneva16-04-mouth-capacity``
     - derivative top, variants ``stacks``, ``trunks``, ``capacity``, ``again``, ``reserve``
     - routed (``again``)
     - +0.180 (nominal)
     - 0
     - +0.043
     - 106, 109 (``again``)
     - 0
     - 12,108
     - not read
   * - ``geneva16-05-sram-clock``
     - derivative top, commit ``3737448``
     - sign-off, working folder
     - -0.271
     - -2.219
     - +0.101 (flow)
     - 90, 188
     - 0
     - 11,534
     - not read
   * - ``geneva16-06-closure``
     - derivative tile and top, commit ``58fba64``
     - sign-off, working folder
     - +0.240, +0.255
     - 0
     - +0.045, +0.085
     - 1, 0 and 124, 261
     - 0
     - 20,313 and 11,823
     - 267,123 and 197,944
   * - ``drc-03-kit-deck-geneva16``
     - derivative tile and top, GDS of commit ``58fba64``
     - the kit's whole DRC deck, density and both antenna decks, by hand
     - unchanged
     - unchanged
     - unchanged
     - unchanged
     - density fails at both levels; 8,192 off-grid SRAM pin shapes at the
       top; 0 antenna violations
     - unchanged
     - unchanged
   * - ``release-1.3``
     - derivative tile and top, commit ``00621a1``, clean checkout
     - sign-off and release runs
     - +0.240, +0.255
     - 0
     - +0.045, +0.085
     - 1, 0 and 124, 261
     - 0
     - 20,313 and 11,811
     - 267,123 and 197,944
   * - ``flow-01-tool-commands``
     - all five levels, commit ``d92b495``
     - every layout stage rebuilt, DEF and GDS hashes against the release
     - unchanged
     - unchanged
     - unchanged
     - unchanged
     - unchanged
     - unchanged
     - unchanged
   * - ``flow-02-trial-options``
     - all five levels, commit ``ce2a4be``
     - every layout stage rebuilt, DEF and GDS hashes against the release
     - unchanged
     - unchanged
     - unchanged
     - unchanged
     - unchanged
     - unchanged
     - unchanged
   * - ``geneva16_165-01-first-pass``
     - grade tile and top, commit ``70e8280``
     - routed; tile sign-off, working folder
     - +0.270, +0.069 (flow at the spread)
     - 0
     - +0.030, +0.089 (flow)
     - not read
     - 0
     - 20,747 and 11,937
     - not read
   * - ``geneva16_165-02-sram-taps``
     - grade top, commit ``127b472``
     - sign-off, working folder
     - +0.097 (sign-off)
     - 0
     - +0.100
     - not read
     - 0; antenna 2 nets, slew 1 pin
     - 11,643
     - not read
   * - ``geneva16_165-03-closure``
     - grade tile and top, commit ``6ab3c9d``
     - sign-off, working folder
     - +0.259, +0.212
     - 0
     - +0.055, +0.096
     - tile 6, 3; top 627, 431 (release 1.3: 124, 261)
     - 0
     - 20,856 and 11,713
     - 270,841 and 196,080
   * - ``power-08-grade``
     - grade tile and top, layouts of run ``geneva16_165-03``
     - power report on the sign-off output
     - unchanged
     - unchanged
     - unchanged
     - unchanged
     - unchanged
     - unchanged
     - unchanged
   * - ``drc-04-kit-deck-geneva16_165``
     - grade tile and top, GDS of the release run of commit ``654779f``
     - the kit's whole DRC deck, density and both antenna decks, by hand
     - unchanged
     - unchanged
     - unchanged
     - unchanged
     - density fails at both levels; 8,192 off-grid SRAM pin shapes at the
       top; 0 antenna violations
     - unchanged
     - unchanged
   * - ``release-1.4``
     - every level, commit ``654779f``, clean checkout
     - sign-off and release runs
     - +0.259, +0.212 (grade)
     - 0
     - +0.055, +0.096 (grade)
     - tile 6, 3; top 627, 431
     - 0
     - 20,856 and 11,713
     - 270,841 and 196,080
   * - ``release-1.5``
     - every level, commit ``cd53e3f``, clean checkout
     - sign-off and release runs
     - +0.034, +0.042 (ECO tops)
     - 0
     - +0.085, +0.096 (ECO tops)
     - none, only the touched nets routed
     - 0
     - 11,823 and 11,713, no cell changed
     - 197,944 and 196,080
   * - ``eco-04-clip-flag``
     - ``geneva16_top_eco``, ECO on release 1.3's top
     - sign-off of the ECO, in the working folder
     - +0.034
     - 0
     - +0.085
     - none, only the touched nets routed
     - 0
     - 11,823, no cell changed
     - 197,944
   * - ``eco-04-clip-flag``
     - ``geneva16_165_top_eco``, ECO on release 1.4's top
     - sign-off of the ECO, in the working folder
     - +0.042
     - 0
     - +0.096
     - none, only the touched nets routed
     - 0
     - 11,713, no cell changed
     - 196,080
   * - ``review-01-release-1.4``
     - grade and derivative tops, layouts of ``release-1.4``
     - review of the drop map, the global route (run again in a scratch
       folder) and the worst path's placement
     - unchanged
     - unchanged
     - unchanged
     - unchanged
     - unchanged
     - unchanged
     - unchanged
   * - ``drc-05-kit-deck-clip``
     - both clip-flag tops, GDS of the ECO stage of commit ``ebe247b``
     - the kit's whole DRC deck, density and both antenna decks, by hand
     - unchanged
     - unchanged
     - unchanged
     - unchanged
     - as at the bases: density fails; 8,192 off-grid SRAM pin shapes; 0
       antenna violations
     - unchanged
     - unchanged
   * - ``geneva8-01-function``
     - 8-target tile and top at S = 2, RTL only
     - bench, coverage and mutants
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
   * - ``geneva8-02-floorplan``
     - 8-target top, three floorplan candidates
     - global route
     - column +0.540, row +0.480, row-wide +0.173 (flow's own)
     - 0
     - +0.100 to +0.102
     - column 134, 131; row 22, 5; row-wide 407, 427
     - not routed
     - 13,736, 12,851 and 12,463
     - not measured
   * - ``geneva8-03-first-pass``
     - 8-target tile and top, commit ``fea70ad``
     - sign-off, working folder
     - +0.296, +0.476
     - 0
     - +0.058, +0.094
     - top 22, 5
     - 0
     - 12,700 and 13,259
     - 166,700 and 212,951
   * - ``drc-06-kit-deck-geneva8``
     - 8-target top's GDS of run ``geneva8-03``
     - the kit's decks, by hand
     - not run
     - not run
     - not run
     - not run
     - density 42 items in 19 classes (AFil.g one more than 16 targets);
       8,192 off-grid SRAM pin shapes; 0 antenna violations in either deck
     - unchanged
     - unchanged
   * - ``mutants-02-clip-flag``
     - both ECO tops of release 1.5, RTL only
     - mutants, seeds 2 to 6
     - not run
     - not run
     - not run
     - not run
     - not run
     - unchanged
     - unchanged
   * - ``ci-01-lanes``
     - CI of every level, clean clones, alone on the machine
     - ``.ci/run``, passed
     - not run
     - not run
     - not run
     - not run
     - not run
     - unchanged
     - unchanged
   * - ``reset-01-sram-pins``
     - every level, the tops laid out again with the clocked table reset
     - sign-off, ten PASS and the 8-target top OPEN on its outline goal
     - +0.042 (20-target base) to +0.642 (20-target tile)
     - 0
     - +0.043 (20-target tile)
     - not recorded
     - 0
     - see the record
     - see the record
   * - ``bench-02-grade-clock``
     - the grade's three levels, function checks at 6.06 ns
     - sign-off's bench, gate-level, coverage and mutants, passed
     - not run
     - not run
     - not run
     - not run
     - not run
     - unchanged
     - unchanged
   * - ``reset-02-clear-timing``
     - every level, the tops laid out again with the synchronous table clear
     - sign-off, ten PASS and the 8-target top OPEN on its outline goal
     - +0.070 (16-target base) to +0.642 (20-target tile)
     - 0
     - +0.021 (20-target top with the DAC range)
     - not recorded
     - 0
     - see the record
     - see the record
