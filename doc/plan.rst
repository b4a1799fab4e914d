Geneva-RTS specification
========================

Geneva-RTS synthesizes the echoes of point targets for an FMCW radar target
simulator. Every scatterer owns a direct digital synthesizer (DDS) whose
frequency word encodes its range, as a beat-frequency offset on the dechirped
ramp, plus its Doppler shift. The weighted complex tones of all scatterers are
summed, and the sum frequency-shifts the captured chirp sample by sample. The
block runs on IHP SG13G2 at 150 MHz and is built from two levels: the
scatterer tile ``geneva_tile``, hardened once and placed four times
(``u_tile0`` to ``u_tile3``), and the top ``geneva_top``, which holds the rest
of the logic and eight table SRAMs.

This document is the reference for the RTL, the reference model
(``tb/geneva_model.sv``) and the testbench. Every width, truncation and
rounding point below is normative, and the model implements exactly these
rules. Port and register details are in the interface description
(``doc/interface.rst``).

Sizing
------

The package ``geneva_pkg`` holds the sizing parameter
``SCATTERERS_PER_TILE`` (S), accepted from 2 to 5. The derived sizes are:

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
     - At S = 5
     - At S = 4
     - At S = 2
   * - Scatterers
     - 4 S
     - 20
     - 16
     - 8
   * - Ramps per bank (R)
     - floor(256 / S)
     - 51
     - 64
     - 128
   * - Mute bits
     - 4 S
     - 20
     - 16
     - 8
   * - Minimum ramp length
     - S + 6 samples
     - 11
     - 10
     - 8

The released block is built at S = 5, the largest size that the
specification accepts (2 to 5). The 16-target configuration builds it at
S = 4 and the 8-target configuration at S = 2 (see The 16-target
configuration and The 8-target configuration below). Trial synthesis gave 16,721 cells for
a tile at S = 4 and 20,050 at S = 5, and the top about 4,700. The first
estimate of 124,000 placed cells assumed a larger top. The planned size is
therefore the measured one at S = 5, 98,729 placed cells at RTL freeze
(4 x 22,112 in the tiles and 10,281 in the top). The run records give the
counts of each later layout.

Scatterers are numbered globally. Scatterer ``n`` lives in tile ``n / S`` as
local scatterer ``n % S``.

Signal processing
-----------------

All quantities are integers. Signed values are two's complement. ``>>>``
is an arithmetic shift right, which rounds toward minus infinity.

Table entry
~~~~~~~~~~~

Each SRAM word is one scatterer's entry for one ramp.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Format
   * - 31:0
     - frequency word ``F``
     - unsigned, phase increment per sample
   * - 45:32
     - gain ``G``
     - unsigned, G / 16384 is the linear gain
   * - 61:46
     - boundary phase step ``P``
     - unsigned, added once at the ramp boundary, weight 2^16
   * - 62
     - enable ``E``
     - 1 for an active scatterer
   * - 63
     - reserved
     - written as zero, ignored on read

Phase accumulator
~~~~~~~~~~~~~~~~~

Each scatterer has a 32-bit phase accumulator ``phi``, cleared by reset.
In every advancing cycle it is updated modulo 2^32:

* ``phi <= phi + F_active`` in an ordinary cycle,
* ``phi <= phi + F_new + (P_new << 16)`` in the advancing cycle that takes the
  first sample of a ramp (the boundary), where ``F_new`` and ``P_new`` come from
  the scatterer's shadow registers. ``F_active`` becomes ``F_new`` in the same
  cycle.

The accumulator is never cleared by a retune, so the phase is continuous
across ramps apart from the boundary step. The value of ``phi`` after the
update for sample ``k`` is the phase of sample ``k``. The first sample after
reset therefore has phase ``F_active`` (or ``F_new + (P_new << 16)`` if it
starts a ramp).

Phase to amplitude
~~~~~~~~~~~~~~~~~~

Only the top 12 bits of ``phi`` are used:

* quadrant ``q = phi[31:30]``,
* fine phase ``a = phi[29:20]`` (10 bits), made of the table index
  ``a[9:4]`` and the fraction ``a[3:0]``.

The quarter-wave table holds ``T(i) = floor(8191 sin(pi i / 128) + 0.5)`` for
``i = 0 .. 64``, and the slope table holds ``D(i) = T(i+1) - T(i)`` for
``i = 0 .. 63``. No entry of ``8191 sin(pi i / 128)`` lies within 1e-6 of a
half, so the rounding is unambiguous. The values of T, index 0 to 64, are::

      0  201  402  603  803 1003 1202 1400 1598 1795 1990 2185 2378
   2569 2759 2948 3135 3319 3502 3683 3861 4037 4211 4382 4551 4716
   4879 5039 5196 5350 5501 5648 5792 5932 6069 6202 6332 6457 6579
   6697 6811 6920 7026 7127 7224 7316 7405 7488 7567 7642 7712 7778
   7838 7894 7946 7992 8034 8070 8102 8129 8152 8169 8181 8189 8191

T fits 13 bits unsigned and D fits 8 bits unsigned (largest 201, smallest 2).
The linear correction of a 10-bit fine phase ``u`` is

``Q(u) = T(u[9:4]) + ((D(u[9:4]) * u[3:0] + 8) >> 4)``

which lies in 0 to 8191. With ``~a`` the bitwise complement of ``a``
(``1023 - a``), the magnitudes and signs are:

.. list-table::
   :header-rows: 1

   * - q
     - sine magnitude
     - cosine magnitude
     - sine negative
     - cosine negative
   * - 0
     - Q(a)
     - Q(~a)
     - no
     - no
   * - 1
     - Q(~a)
     - Q(a)
     - no
     - yes
   * - 2
     - Q(a)
     - Q(~a)
     - yes
     - yes
   * - 3
     - Q(~a)
     - Q(a)
     - yes
     - no

``sin`` and ``cos`` are the magnitudes negated where the table says so. Both
are 14-bit signed values in -8191 to 8191.

Gain and tone sum
~~~~~~~~~~~~~~~~~

The effective gain of a scatterer is ``G_active`` when ``E_active`` is 1 and 0
otherwise. For each scatterer:

``tone_i = (cos * gain) >>> 14`` and ``tone_q = (sin * gain) >>> 14``

The products are 28-bit signed and the results 14-bit signed (-8191 to 8190).
The tile sums its S tones into ``sum_i`` and ``sum_q``, 17-bit signed
(at most 5 x 8191 in magnitude).

Mixer
~~~~~

Each tile multiplies its tone sum by the delayed input sample ``x_i + j x_q``
(14-bit signed each):

``y_i = sum_i * x_i - sum_q * x_q`` and ``y_q = sum_i * x_q + sum_q * x_i``

The four products are 30-bit signed, and ``y_i`` and ``y_q`` are 31-bit
signed. The tile output is ``out = y >>> 6``, 25-bit signed, for each of I
and Q.

Output combiner
~~~~~~~~~~~~~~~

The top adds the four tile outputs into a 27-bit signed ``z`` for each of I
and Q (as two 26-bit pair sums in stage 10, added in stage 11), and rounds ``z / 128`` to the nearest integer with ties away from zero:

``r = (z + 64 - (z < 0 ? 1 : 0)) >>> 7``

``r`` is then saturated to the symmetric range -8191 to 8191 and driven as
``dac_i`` and ``dac_q``, so that a negated output sample never overflows. The
code -8192 is never driven: a result that rounds to -8192 or below is driven
as -8191. A single scatterer at gain 16383 and phase 0 applied to a sample of
8191 gives 8189, so full gain is close to unity.

The DAC register of stage 11 holds ``r`` saturated to -8192 to 8191, as in
release 1.1, and the one code -8192 is lifted to -8191 between the register
and the ports. Bit 0 of each port is therefore driven through five gate
levels after the register rather than straight from it, within the east
output budget. Rounding, latency, throughput, ``dac_valid`` and the zeros before the
first result are those of release 1.1.

Pipeline
--------

The design stalls globally. Stage 1 captures ``adc_valid`` and
``adc_ramp_start`` on every clock, and the sample only with a valid, since no
later stage reads an invalid one. Stage 2 holds the advance and strobe source registers, one copy for each tile
and one for the table sequencer, which load on every clock, and the head of
the sample delay line, which loads when stage 1 holds a valid sample.

``advance`` is the stage 2 copy of ``adc_valid``. Every register of stages 3
to 11, the accumulators and the scatterer parameters included, loads only in a
cycle in which ``advance`` is high, called an advancing cycle. The table load
path (functional SRAM reads, the pair read registers in functional use, the
tile load registers, the shadow registers and the prepared increments) obeys
the same rule. The capture-monitor stages, the ring node, the BIST path, the
fill counter, ``dac_valid`` and stages 1 and 2 do not.

.. list-table::
   :header-rows: 1

   * - Stage
     - Level
     - Registers
   * - 1
     - top
     - input capture of ``adc_i``, ``adc_q``, ``adc_valid``, ``adc_ramp_start``
   * - 2
     - top
     - advance and strobe copies, sample delay line head
   * - 3
     - tile
     - phase accumulators, active frequency words; sample delay line (top)
   * - 4
     - tile
     - table value and slope for sine and cosine, quadrant; delay line (top)
   * - 5
     - tile
     - 14-bit cosine and sine; delay line (top)
   * - 6
     - tile
     - tone products; delay line (top), whose output is broadcast
   * - 7
     - tile
     - tone sums, the tile's own copy of the sample
   * - 8
     - tile
     - four mixer products
   * - 9
     - tile
     - mixer sums, tile output register
   * - 10
     - top
     - sums of the west pair (tiles 0 and 2) and the east pair (tiles 1
       and 3)
   * - 11
     - top
     - sum of the pairs, rounding, saturation and the DAC register

Latency
~~~~~~~

Sample ``k`` is presented on the input ports in the cycle that ends with
capture edge ``c_k``. Its result reaches the DAC register on the advancing
edge at which sample ``k + 8`` enters stage 3, which is two edges after
``c_(k+8)``, and the DAC interface takes it on the following edge,
``c_(k+8) + 3``. The latency in advancing cycles is defined as the number of
valid input samples after sample ``k`` that are needed to push it out (8),
plus the three clocks from the capture of sample ``k + 8`` to the DAC
interface: 11 cycles under any pattern of gaps. With continuous valid this
equals 11 clock cycles from capture to capture. The testbench checks for every
sample that its result is taken exactly at ``c_(k+8) + 3``.

Output valid and fill
~~~~~~~~~~~~~~~~~~~~~

``dac_valid`` is a register loaded on every clock with
``advance AND filled``, so it is high for exactly one clock per new result,
and low in the cycle after a non-advancing cycle. ``dac_i`` and ``dac_q`` hold
their value between results. The fill counter is cleared by the core reset,
counts advancing cycles and saturates at 8. ``filled`` is high when the count
is 8. Until then the DAC register loads zero, so ``dac_i``, ``dac_q`` and
``dac_valid`` are zero from reset until the first sample presented after
reset (the first valid one) reaches the DAC register, on the ninth advancing
cycle after reset.

Ramps and retuning
------------------

A ramp starts with a valid sample whose ``adc_ramp_start`` is high, called the
boundary sample. ``adc_ramp_start`` with ``adc_valid`` low is ignored.

When the boundary sample enters stage 3, every scatterer's accumulator adds
its prepared boundary increment and its active frequency word takes the shadow
value. The strobe travels with the sample, and the active gain and enable take
their shadow values on the advancing edge at which the boundary sample enters
stage 5, so that its stage 6 product is the first to use them. A sample before
the boundary never sees a parameter of the next ramp.

The prepared increment ``F + (P << 16)`` is a register of each scatterer,
loaded from its shadow registers on the first advancing edge after a shadow
load. The shadows do not change between loads, so the register then equals
the sum of the current shadows on every advancing edge.

Table sequencer
---------------

Banks and play state
~~~~~~~~~~~~~~~~~~~~

Bank A and bank B each hold one SRAM for each tile. The address of a
scatterer's entry is ``ramp * S + local scatterer``, so a bank holds R ramps.
The sequencer holds the play state: whether a bank plays, the playing bank,
its sequence length ``L`` and the current ramp index, and a pending play
request with its bank and length. After reset no bank plays and no request is
pending.

Table load
~~~~~~~~~~

At every boundary the sequencer starts loading the entries of the next ramp
into the shadow registers of all scatterers:

* if a play request is pending, ramp 0 of the requested bank,
* else if a bank plays, ramp ``(index + 1) mod L`` of the playing bank,
* else nothing (the shadows keep their reset value of zero).

Counting the boundary edge as advancing edge 0, the load reads local scatterer
``s`` of all four tiles in parallel at advancing edge ``1 + s``. The pair read
register takes the data at edge ``2 + s``, the tile load register at
``3 + s``, the shadow registers at ``4 + s`` and the prepared increment at
``5 + s``. The load is complete at advancing edge ``S + 4``, which sets the
sequencer's ``load_ready`` flag, unless BIST has stopped it (see BIST). A new
boundary clears it while a load starts. After a core reset the load counts as
complete, so the first boundary is no overrun unless BIST makes it one.

The stage 2 strobe copies are loaded with ``adc_valid AND adc_ramp_start AND
load_ready`` from stage 1. A ramp of at least S + 6 samples therefore never
overruns. A ramp of S + 5 samples overruns unless at least one non-valid cycle
lies between its samples S + 4 and S + 5 (counting the boundary sample as 0).
A ramp of 2 to S + 4 samples always overruns. A ramp of one sample whose next
sample follows in the next cycle does not overrun, because its boundary is
strobed before the previous boundary clears ``load_ready``: it retunes again
with the same shadow entries, so the boundary phase step is added a second
time. With a non-valid cycle between them it overruns.

While no bank plays, the sequencer still starts an empty load of S + 4
advancing edges at each boundary, so the overrun rule applies unchanged.

Overrun
~~~~~~~

A boundary sample that finds ``load_ready`` low is an overrun. It retunes no
scatterer, so phases, words, gains and enables continue unchanged, and it sets
the sticky overrun flag. The ramp index still advances as below, and the load
for the ramp after it starts from the beginning, overwriting any partly loaded
shadows.

Ramp index and bank swap
~~~~~~~~~~~~~~~~~~~~~~~~

At every boundary, overrun or not:

* if the load that was in progress or complete was ramp 0 of a pending request
  and the boundary is not an overrun, the requested bank becomes the playing
  bank with its length, the index becomes 0 and the request is cleared,
* otherwise, if a bank plays, the index becomes ``(index + 1) mod L``.

A play request therefore takes effect at the first clean boundary after the
boundary at which its load starts, and status shows it pending until then.

Mute
~~~~

The mute register holds one bit for each scatterer. The tile load word's
enable bit is ``E AND NOT mute(n)``, sampled when the entry enters the tile
load register. A mute change therefore reaches each scatterer with the next
entry loaded for it. A change made during a load applies at the next boundary
to the scatterers not yet loaded, and one boundary later to the others.

Ring node
---------

The ring is a daisy chain of nodes clocked by ``clk_ring``. This node
registers each incoming word once (one ``clk_ring`` cycle from
``ring_in_*`` to ``ring_out_*``). A word whose hop count is nonzero is
forwarded with its hop count decremented. A word with hop count 0 is for
this node, except a reply, which every node forwards unchanged. The node
replaces each command for it with a reply in the same slot. The word format
and command set are in the interface description.

Crossings
---------

Commands to the core
~~~~~~~~~~~~~~~~~~~~

A table write, play or mute command that the node accepts is copied into a
held word in the ring domain and a request toggle flips. The core passes the
toggle through three flops, and on a change of the third flop's output
against its expected level takes the held word, executes it and updates the
expected level. The held word is not reset. The core takes the word at most
five ``clk_core`` edges (33.3 ns) after the toggle flips, which is within one
``clk_ring`` period, so the node may accept one command in every
``clk_ring`` cycle. The core executes the command on the next edge, and a
table write reaches its SRAM on the edge after that, at most seven
``clk_core`` edges (46.7 ns) after the toggle flips. This relies on ``clk_ring`` being at most 25 MHz in
functional mode. A write drives data and mask only to the SRAM that it writes,
and only in the half that it fills. The data and mask pins of every other
SRAM, and the other half, stay low.

Status to the ring
~~~~~~~~~~~~~~~~~~

Every 32 ``clk_core`` cycles the core copies a snapshot into a held word and
flips a status toggle. The snapshot holds the play state, BIST state and the
events (overrun, write refused, play refused) that occurred since the previous
snapshot. The event accumulators are cleared by the copy, and an event in the
same cycle is kept for the next snapshot. The ring side passes the toggle
through three flops and on a change takes the snapshot. Its sticky flags are
set by each received event and cleared only by a status clear command or the
ring reset. In a cycle in which a snapshot with an event arrives together with
a status clear, the new event survives the clear.

Status reads are answered from the ring-domain copy. Its level fields are at
most 33 ``clk_core`` cycles plus four ``clk_ring`` cycles old, the held word's
crossing of one ``clk_core`` period included (380 ns at 150 MHz, 360 ns at
165 MHz), and an event reaches the sticky flags within the same time. After
either reset, and after the core sees the ring leave reset, the first snapshot
waits 64 ``clk_core`` cycles, so that it arrives after the ring side has
finished re-arming. Events keep accumulating meanwhile. No snapshot is taken
during a core reset, so the bound does not hold then. A read shows the first
snapshot within 66 ``clk_core`` cycles plus four ``clk_ring`` cycles of the
first ``clk_core`` edge at which the core runs after a core reset, the third
after ``rst_core_n`` rises or the fourth if the release flop resolves late
(600 ns at 150 MHz, 560 ns at 165 MHz), and within 70 ``clk_core`` cycles plus
four ``clk_ring`` cycles of the rise of ``rst_ring_n`` (627 ns and 584 ns),
the crossing included in both. A status read in any ring cycle after a status
clear shows only events that reached the ring domain after the clear.

Reset
-----

``rst_core_n`` and ``rst_ring_n`` are asserted asynchronously and released
through a two-flop reset synchronizer in their own domain. The tiles receive
the synchronized core reset. In shift mode (``scan_mode`` high) the reset
ports bypass the synchronizers. Each reset must be held low for at least
160 ns (four ``clk_ring`` periods) with both clocks running.

The feeder, the table sequencer, the BIST port and the core side of the
crossings drive the SRAM pins or the registers that do. They take a second
copy of the core reset, whose assertion passes two more ``clk_core`` flops,
which the synchronized reset clears, and which releases on the same edge as
the synchronized reset. Their registers take this copy as a synchronous
clear, through their data inputs, so that a core reset reaches the SRAM pins
only as a path from a ``clk_core`` edge that timing closes like any other.
No register behind an SRAM input pin has an asynchronous clear or preset.
These units run on after ``rst_core_n`` falls and take their reset values at
the third ``clk_core`` edge, or the fourth if the first flop resolves late.
An access that their registers took before that edge is made whole, and one
presented to them at that edge is not made. From the release on, every unit
runs exactly as if the whole core had been reset at once.

Each side holds a flag that the other domain is in reset. It is set
asynchronously by the other domain's reset port, released by two flops of its
own clock, and then passed through two more flops of its own clock before any
logic reads it, so that its assertion is synchronous too. While the delayed
flag is set, and for four cycles after it clears, the receiving side copies the
synchronized toggle into its expected level. The delayed flag flops are reset
to the in-reset state by the receiving side's own reset, so the same copy
runs for six cycles after that reset releases. A reset of either domain alone
therefore creates no transfer, whatever the number of earlier commands.

A reset of the core domain alone:

* clears the play state, the mute register, the shadows, the active
  parameters, the accumulators, the fill counter and the DAC outputs, and
  returns every scatterer to disabled,
* leaves the SRAM contents unchanged,
* makes the ring node reply "not accepted" to every write, play and mute
  command from the third ``clk_ring`` edge after ``rst_core_n`` falls through
  the fourth ``clk_ring`` edge after it rises; status reads and clears are still
  answered,
* loses a command that was accepted up to two ``clk_ring`` edges before the
  node sees the flag, or whose crossing had not reached the sequencer when
  the core side of the crossings was cleared. A command accepted less than
  46.7 ns before ``rst_core_n`` fell may be executed or lost, and one
  accepted earlier is executed. A table write that is executed is written
  whole, and no other word is written.
* loses the events that occurred since the last status snapshot.

A reset of the ring domain alone:

* clears the ring node's registers, the ring-domain status and its sticky
  flags, and holds ``ring_out_valid`` low,
* makes the node reply "not accepted" to write, play and mute commands through
  the fourth ``clk_ring`` edge after ``rst_ring_n`` rises, because its
  core-in-reset flag restarts in the in-reset state,
* leaves the core's play state, tables and mute unchanged, and creates no
  command in the core. A command accepted less than 46.7 ns before
  ``rst_ring_n`` fell may be executed or lost, and a status snapshot in
  flight is lost.

The first command accepted after a reset ends is executed normally.

BIST
----

``bist_en`` is registered twice. The first register refuses ring table
writes (the write refused flag is set) and shows in the status word. The
second drives every SRAM's ``A_BIST_EN``. The functional SRAM ports are idle
while either register is high, which gives the cycle of no operation that the
SRAM requires on each side of a change of ``A_BIST_EN``. A BIST access must
therefore start at least two cycles after ``bist_en`` rises, and ``bist_en``
must stay high for two cycles after the last access.

Table reads stop over the same time. Below, an edge finds a register high when
the register holds 1 just before that edge. Two rules decide how BIST meets
the table load:

* A load is incomplete if any clock edge after the boundary edge that starts
  it and before its advancing edge ``S + 4`` finds either register high. A load
  whose last advancing edge is the first of its edges to find the first
  register high is complete. Only the tiles still load at that edge, and BIST
  does not stop them, so the shadows and prepared increments hold the whole
  entry.
* ``load_ready`` is cleared by every edge that finds either register high, and
  the first edge that finds both low sets it again if the load is complete. A
  boundary is therefore an overrun if the edge that captures its sample
  (stage 1) finds either register high. A boundary sample presented in the
  same cycle as the first high ``bist_en`` is still strobed if its load is
  complete, and it retunes although the first register is high when it
  enters stage 3. A boundary
  sample captured by the edge at which the second register falls is an
  overrun, although both registers are low when its strobe copies load.

``bist_select`` chooses SRAM ``tile * 2 + bank``. The port registers drive
the selected SRAM's BIST pins. The write data and mask registers load only
while the first ``bist_en`` register is high, which covers every edge at
which ``A_BIST_EN`` is high, and ``bist_rdata`` loads only with a returning
word. The selected SRAM's read data passes the pair read register
and a second register selects the pair. With ``c`` the edge at which the port
registers sample ``bist_read``, the SRAM reads at ``c + 1`` and
``bist_rdata`` holds the word from edge ``c + 3`` until the next read
changes it. A core reset clears ``bist_rdata`` to zero. An access that the
port registers take at the first or second ``clk_core`` edge after
``rst_core_n`` falls is made whole (see Reset).

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Functional mode
     - Shift mode
     - Uncertainty (setup, hold)
   * - ``clk_core``
     - 6.667 ns (150 MHz)
     - 50 ns
     - 0.2 ns, 0.05 ns
   * - ``clk_ring``
     - 40 ns (25 MHz)
     - 50 ns
     - 1.2 ns, 0.05 ns

Timing is closed at the slow corner (1.08 V, 125 C) for setup and at the
fast corner for hold, with 5% on-chip variation on cells and nets. The two
clocks are asynchronous, and every path between them is a crossing of the
Crossings section, bounded by a maximum delay of one ``clk_core`` period.

The ``clk_core`` insertion delay is at most 4.6 ns and the skew across the
registers of all four tiles at most 0.7 ns, to match the neighboring blocks.
The tile's own tree starts at its clock pin, which each instance brings to the
centre of the tile block. The top tree drives the four tile pins with equal
length and is balanced against the tile latency that the tile's timing views
give.

Clock gating
~~~~~~~~~~~~

Clock gates are latch-based cells with a test enable (``sg13g2_slgcp_1``
behind the wrapper ``geneva_clock_gate``), and their test enable is
``scan_en``. A register that can only hold in a cycle takes no clock edge in
it: every group whose load condition is not true in most cycles sits behind a
gate whose enable is that condition.

Each tile has one gate at its clock pin, enabled by ``advance`` or the tile's
reset, because every register of the tile loads only then. The phase
accumulators, stages 4 to 6 and the mixer are clocked by it directly. Groups with a
narrower condition have a second gate behind it:

.. list-table::
   :header-rows: 1

   * - Tile group
     - Enable behind the root gate
   * - shadow registers
     - its scatterer's load select
   * - prepared increment
     - a shadow load on the previous advancing edge
   * - stage 3 frequency word
     - strobe
   * - gain and enable
     - strobe at stage 4
   * - load register index and word
     - ``load_valid``

In the top, the feeder's sample capture and delay line, the combiner's stages, each pair read
register, the BIST port's write data, mask and read return registers, the
sequencer's play state, mute and write registers, the core port's command
and status words and the ring node's held command and status each sit behind
a gate with their own load condition. The capture-monitor stages, the
valid, ramp start, advance and strobe registers of stages 1 and 2 and the
control registers that change in most cycles are not gated. A
gate whose group has a reset also opens while its reset is asserted, and the
DAC register's gate stays open until the fill is complete. Such a group then
takes its reset on a clock edge too, which a simulation that starts from
random register values needs when the reset net starts low.
The advance and strobe copies of stage 2 sit next to the pin edge of the tile
they feed, and the paths from them to every tile register and clock gate
close in one ``clk_core`` cycle.

Scan
~~~~

The design has full scan with mux-D flops, inserted and stitched by the flow
after the first global placement. Each clock domain has its own chains, no
chain exceeds 600 flops, and no chain ends on the first stage of a
synchronizer. Each tile has four chains, brought out through the top's scan
ports, the core domain of the top four and the ring domain one.

.. list-table::
   :header-rows: 1

   * - Scan ports
     - Chains
   * - ``scan_in[4t+3:4t]``, ``scan_out[4t+3:4t]``
     - tile ``t``
   * - ``scan_in[19:16]``, ``scan_out[19:16]``
     - top, ``clk_core``
   * - ``scan_in[20]``, ``scan_out[20]``
     - top, ``clk_ring``

In shift mode ``scan_en`` is high and opens every clock gate, and
``scan_mode`` routes the reset ports around the synchronizers and holds every
SRAM deselected. Both clocks then run at 20 MHz.

Spare cells and ECOs
--------------------

Both levels carry spare cells, so that a functional change after tape-out
can be made in the metal layers alone. The spares are grouped in modules of
one fixed mix, and every module is the same:

.. list-table::
   :header-rows: 1

   * - Cell
     - Count
   * - ``sg13g2_nand2_1``
     - 4
   * - ``sg13g2_nor2_1``
     - 4
   * - ``sg13g2_inv_1``
     - 2
   * - ``sg13g2_a21oi_1``
     - 2
   * - ``sg13g2_o21ai_1``
     - 2
   * - ``sg13g2_xor2_1``
     - 1
   * - ``sg13g2_mux2_1``
     - 1
   * - ``sg13g2_buf_2``, ``sg13g2_buf_4``
     - 1 each
   * - ``sg13g2_sdfrbpq_1`` (scan flop with reset)
     - 1
   * - ``sg13g2_tielo``
     - 6, at most eight inputs each

A module holds 18 gates and one flop in 25 cells and 268 um2. A patch of
about twenty gates must find its spares within about 100 um of the logic
that it changes, wherever that logic stands, so every point of a level's
standard-cell area has at least two modules (36 gates) within 100 um. The
modules stand on a staggered lattice of 110 um pitch over the rows, outside
macros and placement blockages, and further modules are added wherever the
lattice leaves a sampled point with fewer than two modules within 100 um.
On a staggered 110 um lattice that happens inside the area too, in the
middle between neighbouring lattice sites, besides the edges of the area and
the narrow strips of the top (design review, D-4). The rule takes no account of
any planned change. The floorplan document gives the counts.

Every input of a spare is tied low through a tie cell, every output is
open, and the gates and tie cells are kept from the repairs. The cells are
named ``spare_M_CELL_K`` (module ``M``, cell type without the library
prefix, index ``K``) and the tie nets ``spare_M_low_K``. The spare flop stays
off the scan chains. Its clock pin hangs on the level's main clock net, so
the clock tree is built with it, and its reset is held low, so that its
output stays 0. An ECO that uses a spare flop connects its data input and
reconnects its reset to the reset net of its domain. The clock tree then
stays as it is, but the flop is not scanned until the chains are stitched
again, which changes the scan ports' order of flops and needs a new scan
shift run.

A change made as an ECO keeps the signed-off base of its release: every
cell, its place, the pins, the clock tree and the grid layers Metal5 and
TopMetal1. The change is mapped by a script onto named spare cells of the
base's final layout, only the nets that it touches are routed again, on
Metal2 to Metal4, and the new design is signed off against the base (frozen
layout) and against the changed RTL. The changed RTL and testbench are kept
as patches, which the build applies to a copy of the sources, so that the
base still builds from the sources as they stand.

Releases 1.2 and 1.5 were made in this way. Since the clocked table reset
(Reset) changes every top, the tops with the DAC range and with the clip
flag are laid out from their own patched sources through the top's flow,
like their bases. The ECO scripts of both releases stay in ``eco/`` and run
at commit ``057b6a7``, on the released bases.

A net of the base that an ECO taps keeps its driver, and its branch to the
new logic is carried by a spare buffer placed at the tap, so that the base
path sees one more input pin and not the new wire. Release 1.5 branched the
I too-low condition of release 1.3's top straight to the accumulator, which
took 0.21 ns from the base path into ``dac_i[12]`` (+0.318 to +0.105 ns,
design review, R-24).

The 16-target configuration
---------------------------

The product needs 16 targets. The configuration ``geneva16`` builds the
block at S = 4 from the same sources: four tiles of four scatterers, each
bank holding 64 ramps. Its function is that of release 1.2 at that size.
The tile is the module and macro ``geneva16_tile`` and the top
``geneva16_top``, so that both tiles can stand in one library. Instances,
ports, clocks, resets, modes and the I/O budgets are those of the 20-target
block.

The DAC's symmetric range is part of the RTL. Stage 11 saturates ``r`` to
-8191 to 8191, so the DAC register holds the driven value and every DAC port
comes straight from its register, as ``dac_valid`` does. In functional mode
after a reset the ports show exactly the values of release 1.2 in every
cycle, with the same latency and zeros before the first result. Before the
first reset and in scan shift the ports show whatever the DAC register's
flops hold, which can be -8192, where release 1.2 lifts every value after
the register (design review, D-3).

.. list-table::
   :header-rows: 1

   * - Item
     - At S = 5
     - At S = 4
   * - Scatterer ``n``, tile and local scatterer
     - ``n / 5``, ``n % 5``
     - ``n / 4``, ``n % 4``
   * - SRAM address of local scatterer ``s`` in ramp ``k``
     - ``5 k + s``, 0 to 254
     - ``4 k + s``, 0 to 255
   * - Longest play length accepted
     - 51
     - 64
   * - Table load complete at advancing edge
     - 9
     - 8
   * - Mute argument bits that are read
     - 19:0
     - 15:0, bits 19:16 ignored
   * - Flops per tile, tile scan chain length
     - 1,704, at most 426
     - 1,423, at most 356

The rest does not follow S. The latency stays 11 advancing cycles and the
throughput one sample per cycle, since the pipeline has the same stages. The
port list and widths, the ring word format (the mute argument keeps its
20-bit field), the status word, the BIST port and the scan ports with their
21 chains are the same. The SRAMs, the clock and reset structure, the
constraints and the floorplan arrangement are shared with the 20-target
block, and the floorplan document derives the derivative's outline.

The configuration is a patch applied to a copy of the sources by the build,
which sets S, renames the two modules and sets the combiner's lower limit.
The sources themselves stay those of release 1.2.

The 165 MHz grade
-----------------

A faster converter runs the simulator at 165 MHz. The grade ``geneva16_165``
is the 16-target configuration with ``clk_core`` at 6.06 ns in functional
mode. Its function at the ports, latency, throughput, ring clock, shift
mode, ports and I/O budgets in ns are those of the 16-target configuration,
and the derivative's testbench runs on it unchanged. The grade replaces the
derivative on the chip, so its top keeps the module and macro name
``geneva16_top``, the die of 2,365.92 x 1,183.14 um, the pin order and pin
positions, and the TopMetal1 straps. The tile is the module and macro
``geneva16_165_tile``, so that no cell of the grade's hand-off shares a name
with a different cell of release 1.3. The levels are built, signed off and
handed off as ``geneva16_165_tile`` and ``geneva16_165_top``.

The die leaves the tile 1.5 um of width to grow before the logic column
falls below its least width, since a wider tile grows about the vertical
channel to keep its straps on the top's grid. The grade's tile therefore
keeps the derivative's core of 621.60 x 563.22 um, and closure must keep its
cells within the 3 points of tolerance about the 68% target in that core.

The constraint files are those of the derivative, timed at the grade's
period. The bounds of the two clock crossings are one functional ``clk_core``
period in both modes, and so are those of the reset ports in functional
mode, so they follow it to 6.06 ns. Shift mode keeps its reset bound of half
the shift period.

The strobe and the core reset reach the tile's longest paths, the strobe
through the retune multiplexer and carry chain of every accumulator and the
reset to the tile's root clock gate, which stands about 1.2 ns ahead of the
registers in the tile's tree. The tile's budgets for these two inputs are
therefore cut by the 0.607 ns by which the period shrinks, to 0.893 ns and
1.893 ns, and the tile keeps the time inside that it has at 150 MHz. The top
delivers both well within these budgets (about 0.54 ns and 1.23 ns in
release 1.3's layout). The advance enable, the sample and the load bus keep
their budgets.

The pipeline keeps its stages, since one more stage would change the
latency and the earliest strobe after a table load. Timing is closed in the
same cycles:

* Each SRAM read stays a one-cycle path from the SRAM clock to the pair read
  register. The kit's SRAM needs 5.46 ns from its clock to its data at the
  slow corner, and the read register 0.33 ns of setup, so with 0.2 ns of
  uncertainty the SRAM clocks run ahead of the pair registers by the bank
  multiplexer and the wire, as in release 1.3 but further.
* The paths into the SRAM pins (address, data, mask and enables) lose what
  the SRAM clock gains. Their selects come from the sequencer and the BIST
  controller in the logic column and cross to the pair strips as buffered
  nets, which the repairs size for the grade's period, as they do the BIST
  bank select into each pair's read multiplexer. No register is copied.
  The SRAM clock is moved, never the read register's, since a later read
  register would take its time from the load bus to the tiles.
* Tile arithmetic (the phase-to-amplitude step, tone and mixer products and
  sums) is synthesized and repaired at 6.06 ns, and no stage needs its logic
  restructured.
* The combiner's stage 10 adds the tile outputs between the tiles, and
  stage 11 crosses the SRAM column to the DAC register in the east strip.
  The repairs at the grade's period drive that crossing with a buffer where
  release 1.3's layout carried it through small gates in the pair strips.
* The advance enable and the strobe keep their stage 2 copies at each
  tile's pin edge, and still reach every register and clock gate of the four
  tiles in one cycle.

The DAC clip flag
-----------------

Release 1.5 reports clipping at the DAC interface in the status word. The
flag is added after tape-out, as a change in the metal layers alone, to both
released 16-target tops: ``geneva16_top_eco`` is release 1.3's
``geneva16_top`` at 150 MHz with the flag, and ``geneva16_165_top_eco`` is
release 1.4's top at 165 MHz with the flag. Both keep the module and macro
name ``geneva16_top``, the die, the pins and their order, the TopMetal1
straps, the tiles of their release and every other function at the ports.
Releases 1.0 to 1.4 and the 20-target block do not carry the flag, and their
status bit 25 reads 0.

Clip events
~~~~~~~~~~~

A clip event occurs on a ``clk_core`` edge on which the DAC register takes a
result, that is with ``advance`` high and the fill complete, if the rounded
value ``r`` of I or of Q lies outside -8191 to 8191 (Output combiner). These
are exactly the results that stage 11 saturates, so ``r`` = -8192 is an
event and ``r`` = -8191 and ``r`` = 8191 are not. The edge is the one on
which the saturated value enters the DAC register, and the output sample
that it gives leaves with ``dac_valid`` high on the next cycle. Zeros of the
fill, and cycles with ``advance`` low, are never events. Nothing else
changes the flag: retunes, bank swaps, overruns, BIST and mutes count only
through the values that they produce at the DAC register.

Status path
~~~~~~~~~~~

The event joins the other sticky events of Status to the ring:

.. list-table::
   :header-rows: 1

   * - Register
     - Clock and reset
     - Next value
   * - ``u_sequencer.clip_seen``
     - ``clk_core``, core reset
     - ``(clip_seen & ~status_take) | clip``
   * - ``u_core_port.clip_held``, bit 24 of the held word
     - ``clk_core``, none
     - ``clip_seen`` when ``status_take`` is high, else held
   * - ``u_ring_node.clip_sticky``, status bit 25
     - ``clk_ring``, ring reset
     - ``(clip_sticky & ~status_clear) | (clip_held & status_arrives)``

The snapshot copy clears the accumulator, and an event on the edge of the
copy is kept for the next snapshot. The held bit is copied with the other
held bits and, like them, has no reset. The two registers of the status
path sit on their domains' free clocks rather than behind the status gates
of their siblings, as the spare flops that carry them do, so that the
changed RTL and the ECO's netlist have the same registers. A status read or clear returns bit
25 after the update of its own ring cycle, so an event that arrives with a
clear survives it and is shown in the clear's reply. The reply's bit 25 is
therefore the sticky bit's next value, which is the one change to a
register of the base besides the three new flops.

Bit 25 obeys the age bounds of the other sticky flags, after either reset too
(Status to the ring). The copy is stable when the ring side takes it only
while four ``clk_ring`` periods are shorter than 31 ``clk_core`` periods,
which holds for a ring clock of at least 19.4 MHz at 150 MHz and 21.3 MHz at
165 MHz. The ring clock runs at 25 MHz.

A core reset clears the accumulator, so an event since the last snapshot is
lost, and leaves bit 25 as it is. A snapshot that was copied in the last
four ``clk_ring`` cycles before the ring side sees the core reset is
dropped by its re-arm, as for the other sticky events, so its event is lost
too. A ring reset clears bit 25. The core copies no snapshot while it sees
the ring in reset and keeps accumulating, so the first snapshot after the
ring reset carries the events since the last copy. A snapshot that was
copied after ``rst_ring_n`` fell and before the core saw the ring reset, in
at most three ``clk_core`` edges, is lost with its event. Bits 39:26 stay
zero.

The change
~~~~~~~~~~

Release 1.5 made the change as a metal-only ECO, as this section describes.
The current sources lay out both tops with the flag from their RTL (Spare
cells and ECOs).

The change is mapped onto spare cells of each base's final layout by one
script, with about fifteen gates and three spare flops. The two
``clk_core`` flops keep the spare flop's clock net. The flop of
``clip_sticky`` is moved by metal from its ``clk_core`` leaf net to an
ungated ``clk_ring`` leaf net of the ring node's output register, since the
ring node's own sticky flags sit behind a clock gate. This is the one
change to a clock tree. The flop takes the ring node's reset net. The clip
event is taken from nets of the stage 11 saturation logic whose functions
are the too-high and too-low conditions of I and Q, or these conditions
qualified by the fill, and from the next value of ``dac_valid``, which is
high exactly when the DAC register takes a result. The nets are found in
each base's netlist by simulation, with most vectors at the rounding
boundaries of ``z`` (r = 8191 and 8192, -8191, -8192 and -8193), and
proved by equivalence of the final netlist with the changed RTL. The held
bit's flop has no reset, so its reset pin is driven high by a spare
inverter whose input stays on its tie-low net.

The change uses these spare cells, all of them from the spare modules of
the base (Spare cells and ECOs), module numbers in parentheses:

.. list-table::
   :header-rows: 1

   * - Function
     - Cells
     - ``geneva16_top_eco``
     - ``geneva16_165_top_eco``
   * - ``clip_seen``, its next value: NAND of the event, low, and the kept
       value, low
     - ``sdfrbpq_1``, ``nand2_1``
     - (38), (38)
     - (38), (38)
   * - clip event, low: OAI of the two channels' clips and the DAC
       register's load
     - ``o21ai_1``
     - (38)
     - (38)
   * - each channel's clip: NAND of its too-high and too-low conditions,
       taken low, with an inverter on a tap of the other polarity
     - ``nand2_1`` twice, ``inv_1`` where needed
     - I (38) and inverter (38), Q (38)
     - I (38) and inverter (38), Q (38) and inverter (38)
   * - the kept value, low: NAND of ``clip_seen`` and the copy, low
     - ``nand2_1``, ``inv_1``
     - (38), (29)
     - (38), (29)
   * - ``status_take`` carried from the sequencer to the stage 11 logic,
       and ``clip_seen`` back to the core port
     - ``buf_4``, three each way
     - (82), (71), (65); (38), (73), (72)
     - (51), (62), (64); (38), (65), (71)
   * - ``clip_held``, kept by a multiplexer, its reset held high
     - ``sdfrbpq_1``, ``mux2_1``, ``inv_1``
     - (83), (84), (78)
     - (84), (83), (78)
   * - ``clip_sticky``, its next value from two NANDs of the kept and the
       arrived bit
     - ``sdfrbpq_1``, ``nand2_1`` three times
     - (84), (76), (76), (59)
     - (51), (76), (76), (59)
   * - the reply's bit 25: the sticky bit's next value on a status read or
       clear, else the forwarded bit
     - ``mux2_1``
     - (78)
     - (84)

The ECO's record lists every cell with its distance and the nets that it
taps. The held bit crosses to ``clk_ring`` under the bound of the other held bits,
one ``clk_core`` period from ``clk_core`` to ``clk_ring``, and the crossing
check of the ECO levels names the new flops among the qualified held words.
The three flops join scan chains of their own clock domains by metal, so
the design stays fully scanned: each is inserted between two flops of a top
chain that stand near it. The chains grow by at most two flops and stay
under 600.

Every base cell keeps its master and place. The pins, the outline, the
clock trees except for the one moved sink, and the grid layers Metal5,
TopVia1 and TopMetal1 stay as in the base. New wiring uses Metal2 to
Metal4. A net that only gains loads, such as a tapped net, keeps its base
wiring, which is fixed for the router, and gains a branch to its new loads.
A net that loses a pin, such as a tie-low net of the spares or a scan link,
is routed again, and so is a net whose base wiring covers a spare pin that
the change connects. Such a net must have no wiring on Metal5, and a spare
under one that has is left unused. Every touched net keeps at most eight
loads, the kit's fanout limit. Each ECO level is signed off against its
base and against the changed RTL at its own functional period, 6.667 ns or
6.06 ns.

The 8-target configuration
--------------------------

A lower-cost simulator needs eight point targets with longer tables. The
configuration ``geneva8`` builds the block at S = 2, the smallest size that
the specification accepts: four tiles of two scatterers, each bank holding
128 ramps. Its function is that of release 1.5 at that size, with the
symmetric DAC range of The 16-target configuration and the clip flag of
The DAC clip flag, both as ordinary RTL. The tile is the module and macro
``geneva8_tile`` and the top ``geneva8_top``. Instances, ports, clocks,
resets, modes, the I/O budgets and the eight 256 x 64 SRAMs are those of the
16-target configuration, and ``clk_core`` runs at 150 MHz.

.. list-table::
   :header-rows: 1

   * - Item
     - At S = 2
   * - Scatterer ``n``, tile and local scatterer
     - ``n / 2``, ``n % 2``
   * - SRAM address of local scatterer ``s`` in ramp ``k``
     - ``2 k + s``, 0 to 255
   * - Ramps per bank, play lengths accepted
     - 128, lengths 1 to 128
   * - Table load complete at advancing edge
     - 6
   * - Earliest strobe after a load, at advancing edge
     - 7
   * - Minimum ramp length that never overruns
     - 8 samples
   * - Mute argument bits that are read
     - 7:0, bits 19:8 ignored
   * - Flops per tile
     - 861
   * - Tile scan chains and their length
     - four, of at most 216 flops in the first layout

The load reads local scatterers 0 and 1 of all four tiles at advancing edges
1 and 2 after the boundary, and the prepared increment of scatterer 1 is
loaded at edge 6, which completes the load (Table load). A ramp of seven
samples therefore retunes at its next boundary only if a non-valid cycle lies
before that boundary, and a ramp of two to six samples always overruns. A
play request of length 0 or 129 to 255 is refused and sets the play refused
flag. The last ramp of a full bank reads addresses 254 and 255, so every
word of every SRAM can hold an entry.

Synthesis of the tile at S = 2 gave 10,580 cells and 861 registers, in
134,395 um2 before the flops are replaced by scan flops, and of the top 4,938
cells and 1,519 registers. The released column of SRAMs would keep the
16-target die, so the tiles stand in a row along the north edge and the
pairs in a 2 x 2 grid (Top-level floorplan, The 8-target derivative). The
load path keeps its registers, the pair read register in its strip and the
tile load register in the tile, so the edges above stand.

The clip flag keeps the function of The DAC clip flag, its events, age
bounds and losses around the resets included, at 150 MHz. Here it is
ordinary RTL, synthesized with the rest of the top, and no spare cell or
metal change is involved. Its registers stand as the other status bits do,
with one stage added for timing:

.. list-table::
   :header-rows: 1

   * - Register
     - Form
   * - ``u_combiner.clip``
     - a flop on ``clk_core`` with the core reset, beside the DAC register,
       which holds the event of the last edge
   * - ``u_sequencer.clip_seen``
     - the accumulator, ``(clip_seen | clip) & ~status_take``, with the core
       reset
   * - ``u_core_port.status_held[24]``
     - a bit of the held status word behind its gate, loaded on
       ``status_take`` with ``clip_seen | clip``
   * - ``u_ring_node.sticky[3]``
     - a bit of the sticky vector behind its gate, with the ring reset

The event is registered beside the DAC register because the rounding and
range test of the stage 10 sums leave no time for the wire to the sequencer.
The accumulator therefore counts an event one edge late, and the snapshot
takes ``clip_seen | clip``, which equals in every cycle the accumulator of
The DAC clip flag that counts the event on its own edge: an event on the
edge before the copy is in the snapshot, and one on the copy's edge is kept
for the next. A core reset clears both registers. The held bit crosses to
``clk_ring`` with the rest of the held word, under its bound, and the
sticky bit is updated with the other sticky flags on an arrival or a clear.
Bit 25 of a reply is the sticky bit's next value, as bits 20 to 22 are.

The rest does not follow S. The latency stays 11 advancing cycles and the
throughput one sample per cycle. The port list and widths, the ring word
format (the mute argument keeps its 20-bit field), the status word with bit
25, the BIST port and the scan ports with their 21 chains are those of the
16-target configuration. The tile keeps its port widths, so ``load_index``
carries only 0 and 1, and the 17-bit tone sums and 25-bit tile outputs have
room to spare.

The configuration is a patch applied to a copy of the sources after those of
the 16-target configuration and the clip flag. It sets S and renames the two
modules. A second patch adapts the testbench runs that assumed at least four
scatterers per tile and adds the runs of the configuration's sizes. The
sources and the earlier patches stay as they are, so that releases 1.0 to 1.5
still rebuild from them.
