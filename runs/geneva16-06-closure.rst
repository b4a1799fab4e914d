Run geneva16-06: closing the derivative at its outline
======================================================

The first layout at the outline goal (run ``geneva16-05``, commit
``3737448``) was signed off in the working folder. The tile gave SIGNOFF
PASS. The top failed setup at the slow corner, and its recorded figures
still were those of the first pass::

   fail setup/func/slow_1p08V_125C: -0.27061 ns (at least 0), u_combiner.west_sum_i[6]$_DFF_P_/Q to u_combiner.dac_i[12]$_DFF_PP0_/D; 12 of 5698 endpoints miss, by 2.219 ns in all

The flow had closed that path at +0.158 ns on the nominal extraction. A
reading of the plan found the cause in the same layout (design review,
D-5): the combiner's last stages had been placed in the pair strips of pairs
1 and 2, and one ``xnor2_1`` drove 817 um and 0.186 pF from one strip to the
other, round the SRAMs through the logic column, with a slew of 2.43 ns. At
1.12 times the wire capacitance such nets lose far more than the repair's
margin of 0.1 ns.

Fixes
-----

The repair on the routed design (``flow/top/eco.tcl``) now takes a wire
share of 0.012 (``eco_wire_share``), which puts 12% more capacitance on the
wires of paths near the target, the slow corner's spread. On the same layout
up to global route (variant ``spread``) it took slow setup at that spread from
-0.290 to +0.123 ns.

The review also found that the repairs had removed every one of the 138 BIST
trunk buffers, which left 552 repeaters on 254 nets built by the repairs,
one of them 4,219 um and 0.758 pF with a slew of 2.366 ns at the slow corner
(design review, D-7). Trunk buffers fenced with their registers are now
dont_touch, and a trunk (``sg13g2_buf_8``, 2.4 pF at most) drives its four
repeaters itself. The SRAM clock tap now checks the fanout of the net that
feeds it (design review, D-8).

Trials
------

Each trial below starts from the layout of run ``geneva16-05`` (variant
``first``) and changes one thing. None was adopted. Overflow is against the adjusted
capacity at global route, and slacks are the flow's own there.

.. list-table::
   :header-rows: 1

   * - Variant
     - Change
     - Overflow, first route and after repair
     - Setup, hold (ns)
   * - ``ties``
     - each spare tie cell ahead of the cells that it ties
     - 278, 237
     - -0.085, +0.095
   * - ``ends``
     - no cells in the first and last 30 um of each strip
     - 266, 281, and 8 edges with no free track
     - +0.241, +0.003
   * - ``reach``
     - no BIST repeater west of its strip's middle
     - 253, 302
     - +0.140, +0.100
   * - ``units``
     - the combiner fenced in the logic column, BIST return fence to 20%
     - 970 at the first route, edges with no free track
     - not reached
   * - ``repair``
     - whole second route, then a second repair
     - 90, 423, then 308
     - +0.141, +0.101
   * - ``reserve0``
     - no track reserve on Metal3 and Metal5 at global route
     - 247, 76, and 49 edges with no free track
     - -0.454, +0.100

Every change of placement moved the overflow between the ends of the middle
mouths rather than removing it. With the combiner fenced in the logic
column, all its nets met the west ends of the mouths, and the first route
had edges without a free track. A trial that put each SRAM clock tap beside
its capture gate instead of at the SRAM pins routed at +0.010 ns of setup
and +0.032 ns of hold at the corners' spreads, so the tap stays at the pins.
A trial that fenced the saturation logic in front of the DAC registers
(437 cells) in the east strip, north of the BIST write fence, routed first
with 84 tracks of overflow but kept 250 after the repairs, and global route
read -1.349 ns of setup on the sums that then crossed the SRAM column. Both
trials changed the flow scripts and are not kept.

Adopted layout
--------------

Commit ``58fba64`` (variant-free ``make geneva16``) adds the wire share and
the kept trunks to run ``geneva16-05``. The tile is unchanged.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``geneva16_tile``
     - ``geneva16_top``
   * - Die
     - 631.20 x 570.78 um, 360,276 um2 (goal 367,500)
     - 2,365.92 x 1,183.14 um, 2,799,215 um2 (goal 2,810,000)
   * - Overflow at global route, first and after repair
     - 1, 0
     - 124, 261, every edge with free tracks
   * - Mouths after repair (west end/along/east end)
     -
     - 3/0/6, 58/1/1, 100/0/2, 10/0/0, outside 80
   * - Router and antenna violations
     - 0, 0
     - 0, 0
   * - Sign-off setup, slow corner (ns)
     - +0.240
     - +0.255
   * - Sign-off hold, fast corner (ns)
     - +0.045
     - +0.085
   * - Static drop, VDD and VSS
     - as sign-off reports
     - 0.36% and 0.54%, worst in pair 2's strip

The sign-off of the top gave SIGNOFF FAIL on one check, record, whose figures
were still those of the first pass (die, core and cell area, setup slack and
wire length); ``make signoff SIGNOFF_FLAGS=--record`` writes the new ones.
Every other check passed, the outline goal among them. ``make check-base``
rebuilt the 20-target base with these flow scripts, and its DEF and GDS kept
the hashes of run ``eco-01-base``.

The project's checks of the derivative passed where they passed before:
flat timing (+0.214 ns setup, +0.184 ns hold), clock tree, scan shift (4 and
21 chains), the CI gate, the abstracts' antennas and the cross-check, with
utilization, floorplan and view comparison open on their pending rows. The
clock tree check gives an insertion delay of 2.093 ns at the slow corner and
0.895 ns at the fast one, against 1.716 and 0.800 ns at the first pass. The
latest register is ``u_bist.bist_rdata[39]``, behind the BIST return gate,
which the tree builder hung on one leaf (``clkbuf_leaf_5_clk_core``, 0.444
pF) with the capture gates of pairs 1 to 3 and two SRAM clock taps. The skew
across the tiles' registers is 0.099 and 0.085 ns.

Overflow against the adjusted capacity was not brought to zero. No attempt
left an edge without a free track in the adopted flow, and every routed
trial ended with no router violation.

The trials of this run rebuild as they ran at commit ``5777a6d`` with
``make CONFIG=geneva16 TILE_VARIANT=low FLOW_VARIANT=NAME top``, at the
thread count that run ``geneva16-02`` gives for each.
