Run geneva16-04: capacity in the mouths
=======================================

At the west ends of the narrow mouths the overflow came at the pitch of the
TopMetal1 straps. Every rail of a pair strip has a stack from Metal1 to each
strap, and the congestion reports of two layouts with the same placement
show what it takes: 28 tracks on a gcell edge at a strap against 32 without
the stack.

The rails of a strip run on past both ends of the SRAM column, into the
logic column and the east strip, where their stacks stay. Inside the column
2,772 shapes of the stacks (the vias and their pads on Metal2 to Metal5) can
go. The grid check still finds every shape connected. The rails are then fed
from both ends, 794 um apart, and the sign-off's static drop of the adopted
layout is worst in the middle of pair 2's strip, 0.36% on VDD and 0.54% on
VSS against 1.5% (run ``geneva16-06``).

.. list-table::
   :header-rows: 1

   * - Variant
     - Stacks in the mouths
     - Overflow, first route and after repair
     - Setup, hold at global route (ns)
   * - ``stacks`` (run geneva16-02's outline)
     - taken out with the grid
     - 605, 481
     - -0.006, +0.100
   * - ``trunks`` (run geneva16-03's trees)
     - taken out with the grid
     - 430, 398
     - -0.611, +0.102
   * - ``capacity``
     - taken out after placement
     - 106, 251
     - +0.197, +0.092
   * - ``again``
     - as ``capacity``, whole route after the repairs
     - 106, 109
     - +0.208, +0.086
   * - ``reserve``
     - as ``again``, no reserve on Metal3 and Metal5
     - 0 at the first route; the whole route stops on edges without a free track
     - not reached

Taken out with the grid, the stacks gave the placer free capacity in the
mouths, and it packed more logic into the strips: overflow rose at both
sizes of the trees. Taken out after placement (``flow/top/mouth_capacity.tcl``
at the start of global routing), the same placement as run
``trunks-stacks`` of ``geneva16-03`` routed first with 106 tracks of
overflow in place of 192.

The incremental route after the repairs keeps each repaired net's first
route, and it left 251 tracks. A whole second global route of the repaired
layout left 109, every edge with free tracks, and that layout (``again``)
routed to the end with no router and no antenna violation at +0.180 ns of
setup and +0.043 ns of hold, the flow's figures at nominal wire
capacitance. Timed at the slow corner's spread of the capacitance, as
sign-off times it, its setup was +0.071 ns (design review, D-6). The whole
route takes no account of timing, though. On the layout of run
``geneva16-05`` it detoured one net of 0.348 pF and left -2.334 ns of setup,
so it was not adopted. With no reserve on Metal3 and Metal5 the first route
had no overflow, but the whole route after the repairs found edges with more
wires than tracks and stopped.

The trials of this run rebuild as they ran at commit ``5777a6d`` with
``make CONFIG=geneva16 TILE_VARIANT=low FLOW_VARIANT=NAME top``, at the
thread count that run ``geneva16-02`` gives for each.
