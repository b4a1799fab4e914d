Flow run 01: the layout program's own commands behind tools/
============================================================

The layout scripts are meant to keep to OpenROAD's commands, options and
database methods, with every command, option or method of the layout
program's own standing in ``tools/``. Each command that the Tcl files under
``flow/`` and ``eco/`` call, with each option that they give it, was looked
up with ``help NAME`` in OpenROAD (``openroad``) and in the layout program.
Every database method and class that the scripts call was looked up among
the commands that each program defines in its ``odb`` namespace, class by
class. Where the help gave no usage, and for the pin properties that the
scripts read, a short OpenROAD session on the tile's final DEF made the
call itself. Eight uses are the layout program's own:

.. list-table::
   :header-rows: 1

   * - Use
     - Scripts
     - In OpenROAD
   * - rules file of the extraction, set for estimates and extraction
     - ``flow/common/setup.tcl``
     - no such command
   * - port buffers kept by the later repairs
     - ``flow/common/place.tcl``
     - no such option of the optimizer settings
   * - skew bound of the tree builder
     - ``flow/common/cts.tcl``
     - no such option
   * - repair of the routed design, with its margins, an exact extraction and
       the wire share
     - ``flow/top/eco.tcl``
     - no such command
   * - tile clock buffer handed back as a database instance
     - ``flow/top/clock.tcl``
     - a timing instance, without the database methods
   * - instance of a timing pin, as a property of the pin
     - ``flow/top/clock.tcl``, ``flow/checks/clock_tree.tcl``,
       ``flow/checks/flat_timing.tcl``, ``flow/checks/view_timing.tcl``
     - no such property
   * - centre of a special wire's box
     - ``flow/top/mouth_stacks.tcl``
     - no such method of the box
   * - iterator over the shapes of a routed wire
     - ``eco/dac_range.tcl``
     - no such class

Commit ``7f9f05b`` adds ``tools/layout.tcl``, one procedure for each use,
and ``tools/README.rst`` lists what each procedure wraps. Commit ``d92b495``
calls the procedures from the scripts. ``flow/common/setup.tcl`` sources the
file for every layout stage and ``flow/checks/common.tcl`` for the checks,
and both make includes add it to the stamp inputs of every layout stage.
The calls that the layout program receives are the same as before, so no
layout may move.

Verification
------------

Commit ``d92b495`` was built in the working folder, whose build folder held
the release layouts with their stamps. The new stamp input reran every
layout stage of all five levels. Synthesis, whose inputs are unchanged, did
not rerun. The runs were::

   make THREADS=8 tile top      103 s
   make THREADS=8 eco            22 s
   make THREADS=8 geneva16      225 s
   make THREADS=8 check-base

The ECO checked its base before its patch, and ``make check-base`` passed
again at the end::

   check-base: the top and tile DEF and GDS equal the base of runs/eco-01-base.rst
   final: cells 12492, setup wns 0.062 tns 0.000, hold wns 0.031 tns 0.000

Every final DEF and GDS kept its release hash (sha256):

.. list-table::
   :header-rows: 1

   * - File in ``build/``
     - Release
     - Commit ``d92b495``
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

The derivative's clock tree, flat timing and view comparison checks
(``make CONFIG=geneva16 check-clock-tree check-flat-timing compare-views``),
which read the pin's instance through the new procedure, wrote the same 21
tables, byte for byte, as the build folder held from before the change, and
``make test-checks`` caught every bad input.

Not run: the sign-off, the hand-offs, the bench, the equivalence checks and
the other project checks. The 20-target block's clock tree, flat timing and
view comparison checks were not run with the new procedure either.
