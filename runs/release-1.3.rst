Release 1.3: the 16-target derivative at its outline
====================================================

Commit ``00621a1`` was checked out into an empty folder with an empty build
folder. ``make handoff-geneva16 THREADS=8`` built both derivative levels and
their views (4 min 32 s), and ``make signoff THREADS=8
SIGNOFF_FLAGS=--record`` then built the 20-target tile, base top and ECO top
and signed off all five levels, with the project's checks of both
configurations (39 min 52 s). ``signoff run --release`` followed on both
derivative levels. The recorded figures were committed in ``d83a1bf``.

::

   SIGNOFF PASS geneva_tile: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record
   SIGNOFF PASS geneva_top: 30 passed; not applicable: frozen, rebuilt, faults, record
   SIGNOFF PASS geneva_top_eco: 31 passed; not applicable: rebuilt, faults, record
   SIGNOFF PASS geneva16_tile: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record
   SIGNOFF PASS geneva16_top: 30 passed; not applicable: frozen, rebuilt, faults, record
   check-base: the top and tile DEF and GDS equal the base of runs/eco-01-base.rst
   SIGNOFF PASS geneva16_tile: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
   SIGNOFF PASS geneva16_top: 31 passed; not applicable: frozen, rebuilt, faults

The last two lines are the release runs (``signoff run --release``), which
also judge the recorded figures; nothing was open at either level.

The ECO top's DEF and GDS equal those of release 1.2 (``12e1f7a7...``,
``a66aad01...``), so releases 1.0 to 1.2 stand as released. The derivative's
GDS equal those of run ``geneva16-06`` (tile ``7642e314...``, top
``7a52d8fe...``), on which run ``drc-03-kit-deck-geneva16`` ran the kit's
decks. The hand-off's ``MANIFEST`` names ``work tree clean at commit
00621a16b7b7771f25f1aabe9d7cd20f5446b094`` and lists 28 files.

Timing
------

Sign-off slacks in ns, with 5% on-chip variation and the specification's
uncertainty, at the sign-off's corners:

.. list-table::
   :header-rows: 1

   * - Level, mode
     - Setup slow
     - Setup typical
     - Setup fast
     - Hold slow
     - Hold typical
     - Hold fast
   * - ``geneva16_tile``, functional
     - +0.240
     - +1.759
     - +2.556
     - +0.196
     - +0.108
     - +0.045
   * - ``geneva16_tile``, shift
     - +43.573
     - +45.092
     - +45.889
     - +0.196
     - +0.108
     - +0.045
   * - ``geneva16_top``, functional
     - +0.255
     - +1.707
     - +2.186
     - +0.247
     - +0.189
     - +0.085
   * - ``geneva16_top``, shift
     - +4.929
     - +5.651
     - +6.041
     - +0.303
     - +0.194
     - +0.096

The top's worst setup path is the combiner's saturation into ``dac_i``.
Flat timing of both routed netlists (``make check-flat-timing
CONFIG=geneva16``) gave +0.214 ns of setup and +0.184 ns of hold in the
functional mode. The clock tree check gave an insertion delay of 2.093 ns
slow and 0.895 ns fast, and 0.099 and 0.085 ns of skew across the tiles'
registers. The worst SRAM read of each pair is given in run
``geneva16-05``.

Outline and power
-----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - First pass (``0575324``)
     - Release 1.3
     - Goal or release 1.2
   * - Top die
     - 2,502.24 x 1,251.18 um, 3,130,700 um2
     - 2,365.92 x 1,183.14 um, 2,799,215 um2
     - at most 2,810,000 um2
   * - Tile die
     - 595.68 x 604.80 um, 360,267 um2
     - 631.20 x 570.78 um, 360,276 um2
     - at most 367,500 um2
   * - Top utilization, without and with spares
     - 19.9%, 24.1%
     - 33.9%, 38.7%
     - 62% (open)
   * - Power on the workload
     - 40.67 mW, tile 6.58 mW
     - 40.54 mW, tile 6.61 mW
     - 41.15 mW, tile 6.73 mW
   * - Static drop, top, VDD and VSS
     - passed, no figure recorded
     - 0.36%, 0.54%
     - 1.5%
   * - Wire length, top
     - 2.346 m
     - 2.290 m
     -

The project's checks of both configurations gave PASS for flat timing,
clock tree, scan shift, the CI gate, the abstracts' antennas and the
cross-check, and OPEN with every miss on the pending list for utilization,
floorplan targets and the view comparison.

A CI run of commit ``00621a1`` (``.ci/run`` in a clean clone, with an empty
HOME and a bare environment) passed in 1,206 s, while the release run and
run ``drc-03-kit-deck-geneva16`` loaded the same machine.
