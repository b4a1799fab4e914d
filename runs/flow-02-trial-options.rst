Flow run 02: trial settings out of the layout flow
==================================================

The outline trials of the 20-target block (runs ``top-06`` to ``top-09``)
and of the derivative (runs ``geneva16-02`` to ``geneva16-06``) were kept as
21 settings files of the top and 2 of the tile, which ``FLOW_VARIANT`` and
``TILE_VARIANT`` chose, each building into a folder of its own. The flow
also carried options that only those trials set. The released
configurations are the 20-target block (``flow/tile/settings.tcl``,
``flow/top/settings.tcl``), its ECO (``eco/``) and the derivative
(``flow/tile/geneva16.tcl``, ``flow/top/geneva16.tcl``), and none of them
sets a variant. Nothing else uses the variants either: the ``Makefile``,
the make includes, ``tools/checks.mk`` and ``.ci/run`` build only the
released configurations.

Commit ``e1112e3`` removes the variant files, both variables, and every
option and branch that no released configuration reaches:

.. list-table::
   :header-rows: 1

   * - Setting
     - What the trials did with it
     - Trials
   * - ``strip_end_keepout``
     - no cells in the first and last 30 um of each pair strip
     - ``ends``
   * - ``bist_repeater_reach``
     - no BIST write repeater west of a strip's middle
     - ``reach``
   * - ``spare_tie_place``
     - each spare tie cell ahead of the cells that it ties (``beside``)
     - ``ties``
   * - ``logic_column_units``
     - the combiner fenced in the logic column
     - ``units``
   * - ``mouth_rail_stacks``
     - the rails' stacks taken out of the mouths with the power grid
       (``none``)
     - ``stacks``, ``trunks``
   * - ``groute_again``, ``groute_again_repair``
     - a whole second global route after the repairs, and a repair after it
     - ``again``, ``reserve``, ``sramclk``, ``repair``
   * - ``groute_layer_adjustment``
     - no track reserve on Metal3 and Metal5 once the cells are placed
     - ``reserve``, ``reserve0``
   * - ``bist_write_side``, ``bist_return_side``
     - no fence for the BIST write registers (``none``), or the return path
       and its pins in the east strip (``east``)
     - ``column``, ``east``, ``tall``
   * - ``core_aspect``
     - the tile's outline from an aspect, where neither its outline nor its
       height is held
     - tile variant ``low``, where the derivative's held height overrode it

The BIST write registers now always stand in the east strip fence and the
return path in the logic column, and the tile's core comes from its held
outline or its held height. The global-route repair is again written in
line, since it runs once. The power-grid stage no longer reads
``flow/top/mouth_stacks.tcl``, which global routing still takes through
``flow/top/mouth_capacity.tcl``. The options that the released
configurations set to different values stay: ``bist_repeater_place``,
``bist_trunk_fenced``, ``bist_trunk_kept``, ``bist_write_span``,
``sram_clock_tap``, ``groute_hooks`` and ``eco_wire_share``.

Commit ``ce2a4be`` adds to each record of the trials the commit at which
they rebuild as they ran. For the derivative's trials that is ``5777a6d``,
the last commit with every variant file and option. The records of runs
``top-06`` to ``top-08`` name their own commit, ``ff3e786``, since the
spare cells and BIST write repeaters of release 1.2 came into the flow after
it. No trial was
rebuilt at either commit for this record. The runs table and the design
review (D-6) name some trials by their variant, which stays true of those
runs, and no other document names a variant file or a removed option.

Verification
------------

Commit ``ce2a4be``, whose flow is that of ``e1112e3``, was built in the
working folder on the layouts of run ``flow-01-tool-commands``. The changed
settings files reran every layout stage of all five levels. Synthesis did
not rerun. The runs were::

   make THREADS=8 tile top      113 s
   make THREADS=8 eco            30 s
   make THREADS=8 geneva16      227 s
   make THREADS=8 check-base

The ECO checked its base before its patch, and ``make check-base`` passed
again at the end::

   check-base: the top and tile DEF and GDS equal the base of runs/eco-01-base.rst

Every final DEF and GDS kept its release hash (sha256):

.. list-table::
   :header-rows: 1

   * - File in ``build/``
     - Release
     - Commit ``ce2a4be``
   * - ``geneva_tile/final.def``
     - ``f9af9dc8fa8ae4861e33c4353c9dc412e24e32925ba3edc21dba365b8410ab7c``
     - ``f9af9dc8fa8ae4861e33c4353c9dc412e24e32925ba3edc21dba365b8410ab7c``
   * - ``geneva_tile/final.gds``
     - ``282bae1c8992f669e58b9d468a49c507b7313e1a6cba38ee55f21b4cfc68c9a7``
     - ``282bae1c8992f669e58b9d468a49c507b7313e1a6cba38ee55f21b4cfc68c9a7``
   * - ``geneva_top/final.def``
     - ``e86b2dcee0b903754f10c75cbc7bf414e830b54143655b3eed7d40483e2db2e1``
     - ``e86b2dcee0b903754f10c75cbc7bf414e830b54143655b3eed7d40483e2db2e1``
   * - ``geneva_top/final.gds``
     - ``2c587df36d492b2bdf9fcb44d77283a0229da11b6621cf4e135c419a5604ad68``
     - ``2c587df36d492b2bdf9fcb44d77283a0229da11b6621cf4e135c419a5604ad68``
   * - ``geneva_top_eco/final.def``
     - ``12e1f7a77b925c35771c5df6399023cf4b0848378e36da11e110849eb4dd73d9``
     - ``12e1f7a77b925c35771c5df6399023cf4b0848378e36da11e110849eb4dd73d9``
   * - ``geneva_top_eco/final.gds``
     - ``a66aad0152d92e1e7b929b96078ebe4abd95eb5832920d0f7eb188b648cd2a61``
     - ``a66aad0152d92e1e7b929b96078ebe4abd95eb5832920d0f7eb188b648cd2a61``
   * - ``geneva16_tile/final.def``
     - ``111d238498f9e389d221848b9cfedd8d560a551370b613f35f5cacd1918e1a79``
     - ``111d238498f9e389d221848b9cfedd8d560a551370b613f35f5cacd1918e1a79``
   * - ``geneva16_tile/final.gds``
     - ``7642e314a4dea96469956d40a3144bfb7edf3e42896a52a9136d381b4f1ecabb``
     - ``7642e314a4dea96469956d40a3144bfb7edf3e42896a52a9136d381b4f1ecabb``
   * - ``geneva16_top/final.def``
     - ``e5496030a5dc3c5d2fe07a326c5ec0c21bbc3038c49e9b8865e983e60dd16780``
     - ``e5496030a5dc3c5d2fe07a326c5ec0c21bbc3038c49e9b8865e983e60dd16780``
   * - ``geneva16_top/final.gds``
     - ``7a52d8fea37a12fdad5be87cd2f20e1a55942f8e06ac606de73844db6e3d8ae7``
     - ``7a52d8fea37a12fdad5be87cd2f20e1a55942f8e06ac606de73844db6e3d8ae7``

The floorplan check reads the settings files. ``make check-floorplan`` of
both configurations ended as before, open on the pending utilization rows
alone (28.8% at the 20-target top, 31.8% at the derivative's), and the
derivative's floorplan facts differ from those in the build folder only in
their settings lines. ``make test-checks`` caught every bad
input, the wide SRAM halo of a copy of the top's settings among them.

Not run: the sign-off, the hand-offs, the bench, the equivalence checks and
the project's other checks, and none of the removed trials.
