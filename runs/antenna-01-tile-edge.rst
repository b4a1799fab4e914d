Antenna run 01: antenna figures at the tile edge
================================================

The top routes into 416 input pins of its four tiles (104 in each) and
checks and repairs antennas against the tile's abstract LEF. Run top-05
took that abstract to have no antenna figures. It has them: the router's
abstract writer gives every signal pin its gate area (inputs) or diffusion
area (outputs) on the pin layer, the partial metal and side areas of the
block's own wire on each layer, and for inputs the block's own cumulative
ratios (``ANTENNAMAXAREACAR``, ``ANTENNAMAXSIDEAREACAR``,
``ANTENNAMAXCUTCAR``). The top's hand-off LEF carries the same for its 731
signal pins. The blind abstract of the closing notes is that of the open
flow's writer.

The views stage therefore keeps the writer's figures and now proves them
(``flow/common/pin_antennas.tcl``). Each signal pin of the final database is
traced to the cell pins on its net. Their gate areas and the diffusion areas
of drivers and diodes are summed from the cell, SRAM and tile LEFs, and the
step stops unless the abstract states the same figures within 0.0001 um2 and
a partial metal area on every pin layer. A pin on no net, a net that reaches
no cell, or a cell pin without figures is an error, never a zero. All 158
tile pins and 731 top pins agree. Both LEFs came out byte for byte as
before, so the top's stages were not rerun and its figures are those of the
build before the change. The sums are in ``reports/views_antennas.rpt`` of
each level. ``make check-abstract-antennas`` runs the same check, and
``make test-checks`` feeds it a toy tile with an input whose net reaches no
cell and a copy of its abstract without antenna statements. Both are caught.

One pin of each direction at both levels was checked by hand against the
nets of ``final.def`` and the kit's cell LEF:

.. list-table::
   :header-rows: 1

   * - Pin
     - Cell pins on its net
     - Cell LEF (um2)
     - Abstract (um2)
   * - tile ``advance``, input
     - ``input1525`` ``sg13g2_buf_1/A``
     - gate 0.1807
     - ``ANTENNAGATEAREA 0.180700 LAYER Metal3``
   * - tile ``out_i[0]``, output
     - ``output1627`` ``sg13g2_buf_1/X``
     - diffusion 0.7086
     - ``ANTENNADIFFAREA 0.708600 LAYER Metal3``
   * - top ``scan_mode``, input
     - ``sg13g2_inv_8/A``, ``sg13g2_buf_4/A``
     - gate 1.9344 + 0.3146
     - ``ANTENNAGATEAREA 2.249000 LAYER Metal4``
   * - top ``dac_i[0]``, output
     - ``sg13g2_buf_1/X``
     - diffusion 0.7086
     - ``ANTENNADIFFAREA 0.708600 LAYER Metal3``

No port net at either level carries a protection diode or a second driver,
so no input pin has a diffusion area and no output a gate area. Of the top's
three diodes, two sit on nets into tile pins (``u_tile3/load_word[9]`` and
``u_tile1/load_word[30]``), which also reach the top's own gates.

Partial metal
-------------

In LEF 5.8 a block pin's ``ANTENNAPARTIALMETALAREA`` is the block's own
metal on that layer joined to the pin, which the next level adds to its own
wire on the layer, and ``ANTENNAMAXAREACAR`` carries the block's cumulative
ratio up to the pin. Both are kept, and the check requires the partial area
on every pin layer. To see what they are worth, the top was rebuilt outside
the project from the same netlist with three versions of the tile abstract.
The unchanged abstract reproduced the build's final database bit for bit.
Without the partial metal and cumulative figures, the top's check dropped
the four ``clk_core`` pins, whose inverter inside the tile hangs off Metal4
above the Metal3 pin, and read the worst tile pin 7.35 lower
on the same layout (191.11 against 198.46). The top routed against that
abstract passed its own check, but broke the limit on three nets into tile
pins once checked with the full abstract.

.. list-table::
   :header-rows: 1

   * - Top with a tile abstract
     - without antenna statements
     - with gate and diffusion areas only
     - as written (before and after)
   * - tile inputs counted as gates by the final check
     - 0 of 416
     - 412
     - 416
   * - violations at global route, diodes of ``repair_antennas``
     - 0, 0
     - 0, 0
     - 0, 0
   * - nets repaired in detailed routing, by round
     - 240, 7, 2, and 53 into tile pins
     - 255, 19, 7
     - 256, 19, 5
   * - bridges and diodes added in detailed routing
     - 322, 3
     - 308, 3
     - 309, 3
   * - violating nets and pins of the final ``check_antennas``
     - 0, 0
     - 0, 0
     - 0, 0
   * - worst cumulative ratio on Metal4 (limit 200)
     - 197.38
     - 198.92
     - 198.92
   * - worst at a tile pin, own check
     - not seen
     - 196.99
     - 198.46, ``u_tile0/sample_q[2]``
   * - the same layout checked with the full abstract
     - 0 violations, worst 120.52
     - 3 nets, worst 209.14, ``u_tile3/load_word[44]``
     - 0 violations, worst 198.46

Without antenna statements the router warned that the 416 tile inputs have
no gate area and left them out of its check, and bridged the 53 nets into
them on its own, which held them at 120.52. The routed repair added one
more bridge in each version. The lines of the build (as written)::

   7_groute  [INFO GRT-0012] Found 0 antenna violations.
   8_droute  [INFO GRT-0012] Found 256 antenna violations.
   8_droute  [INFO GRT-0015] Inserted 3 diodes.
   8_droute  [INFO GRT-0012] Found 19 antenna violations.
   8_droute  [INFO GRT-0012] Found 5 antenna violations.
   final     [INFO ANT-0002] Found 0 net violations.
   final     [INFO ANT-0001] Found 0 pin violations.

Sign-off
--------

The sign-off's antenna check reads the tile's abstract named under
``[[macro]]`` and passed on the top without the tile's report
(``signoff run signoff/geneva_top.toml --only antenna``)::

   PASS  antenna      1 of 1 items passed, 14 s
   SIGNOFF PARTIAL geneva_top (not signed off): 1 passed; not run: lock, ...

Open items
----------

* The partial metal and cumulative figures are the writer's. The check
  requires them but does not recompute them.
* The router repairs nets into tile pins up to the limit, so the worst
  tile pin stands at 198.46 of 200.
* The stricter copy of the kit's deck was not run again, and its record in
  run top-05 stands.
