Geneva-RTS interface
====================

The block has two clock domains, ``clk_core`` at 150 MHz and ``clk_ring`` at
25 MHz, which are asynchronous to each other. Every input and output port is
registered inside the block, except the clocks, resets and scan paths. Budgets
count from the mean clock arrival at the registers. S is
``SCATTERERS_PER_TILE`` and N the number of scan chains.

Top ports
---------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Function
   * - ``clk_core``
     - in
     - 1
     -
     - south
     - core clock, 150 MHz
   * - ``rst_core_n``
     - in
     - 1
     - async
     - south
     - core reset, active low
   * - ``clk_ring``
     - in
     - 1
     -
     - north
     - ring clock, 25 MHz
   * - ``rst_ring_n``
     - in
     - 1
     - async
     - north
     - ring reset, active low
   * - ``adc_i``, ``adc_q``
     - in
     - 14 each
     - clk_core
     - west
     - input sample, two's complement
   * - ``adc_valid``
     - in
     - 1
     - clk_core
     - west
     - the sample is valid
   * - ``adc_ramp_start``
     - in
     - 1
     - clk_core
     - west
     - the valid sample is the first of a ramp
   * - ``dac_i``, ``dac_q``
     - out
     - 14 each
     - clk_core
     - east
     - output sample, two's complement, -8191 to 8191
   * - ``dac_valid``
     - out
     - 1
     - clk_core
     - east
     - high for one clock per new output sample
   * - ``cap_in``
     - in
     - 160
     - clk_core
     - west
     - capture-monitor bus
   * - ``cap_out``
     - out
     - 160
     - clk_core
     - east
     - ``cap_in`` delayed by two clocks
   * - ``ring_in_valid``, ``ring_in_data``
     - in
     - 1, 48
     - clk_ring
     - north
     - ring word from the previous node
   * - ``ring_out_valid``, ``ring_out_data``
     - out
     - 1, 48
     - clk_ring
     - north
     - ring word to the next node
   * - ``bist_en``
     - in
     - 1
     - clk_core
     - south
     - SRAM BIST mode
   * - ``bist_select``
     - in
     - 3
     - clk_core
     - south
     - SRAM ``tile * 2 + bank`` (bank A is 0)
   * - ``bist_address``
     - in
     - 8
     - clk_core
     - south
     - word address
   * - ``bist_write``, ``bist_read``
     - in
     - 1 each
     - clk_core
     - south
     - write or read in this cycle, never both high in one cycle
   * - ``bist_wdata``, ``bist_mask``
     - in
     - 64 each
     - clk_core
     - south
     - write data and bit mask (1 writes the bit)
   * - ``bist_rdata``
     - out
     - 64
     - clk_core
     - south
     - read data
   * - ``scan_en``
     - in
     - 1
     - clk_core, clk_ring
     - south
     - scan shift enable, opens every clock gate
   * - ``scan_mode``
     - in
     - 1
     - static
     - south
     - test mode: bypasses the reset synchronizers, deselects the SRAMs
   * - ``scan_in``, ``scan_out``
     - in, out
     - N each
     - clk_core, clk_ring
     - south
     - scan chains

Input capture
-------------

A sample is taken on every ``clk_core`` edge at which ``adc_valid`` is high.
``adc_valid`` may be low in any cycle and in any pattern. ``dac_valid`` is
high for exactly one clock per result and the results leave in input order,
so the DAC interface counts samples by ``dac_valid`` alone. The result of
sample ``k`` is on ``dac_i`` and ``dac_q`` with ``dac_valid`` high in the
cycle that ends with edge ``c_(k+8) + 3``, where ``c_k`` is the edge that
captures sample ``k``.

The output samples lie in -8191 to 8191. A result that rounds to -8192 or
below is driven as -8191, and -8192 never appears on ``dac_i`` or ``dac_q``,
not even for a cycle. The ports follow the DAC register through a few gates
that lift -8192 to -8191, so they change a little after the register's clock
edge rather than with it, and they are timed against the east output budget
of 3.0 ns like the other DAC ports. ``dac_valid`` still comes straight from
its register.

In the 16-target configuration ``geneva16`` the DAC register itself holds
the symmetric range, and ``dac_i`` and ``dac_q`` come straight from it, as
``dac_valid`` does. Before the first ``rst_core_n`` and in scan shift they
show the register's flops, which can hold -8192.

Ring words
----------

Every word is 48 bits wide and moves with ``ring_*_valid``. Bits 47:45 hold
the hop count and bits 44:43 the kind.

.. list-table::
   :header-rows: 1

   * - Kind
     - Name
     - Bits 42:0
   * - 0
     - write low half
     - 42 bank, 41:40 tile, 39:32 address, 31:0 entry bits 31:0
   * - 1
     - write high half
     - 42 bank, 41:40 tile, 39:32 address, 31:0 entry bits 63:32
   * - 2
     - control
     - 42:40 operation, 39:0 argument
   * - 3
     - reply
     - 42:40 result, 39:0 data

Control operations:

.. list-table::
   :header-rows: 1

   * - Operation
     - Name
     - Argument
     - Crosses to the core
   * - 0
     - play
     - 8 bank, 7:0 length, 39:9 ignored
     - yes
   * - 1
     - mute
     - 19:0 mute bits, bit n for scatterer n, bits 4S and up ignored
     - yes
   * - 2
     - status read
     - ignored
     - no
   * - 3
     - status clear
     - ignored
     - no
   * - 4 to 7
     - unknown
     - ignored
     - no

A word with hop count 1 to 7 is forwarded with the hop count less one and is
otherwise unchanged. A reply is forwarded unchanged whatever its hop count.
A word with ``ring_in_valid`` low leaves as ``ring_out_valid`` low, and its
data is don't care. A command with hop count 0 is replaced by a reply with hop
count 0 and these results:

.. list-table::
   :header-rows: 1

   * - Result
     - Name
     - When
     - Data
   * - 0
     - accepted
     - write, play or mute taken into the crossing
     - the command's bits 39:0
   * - 1
     - not accepted
     - write, play or mute while the core is in reset
     - the command's bits 39:0
   * - 2
     - status
     - status read, and status clear (showing the status after the clear)
     - the status word
   * - 3
     - unknown
     - unknown control operation
     - the command's bits 39:0

"Accepted" means that the command crossed to the core. Whether the core then
executed or refused it shows in the status word.

Status word
-----------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Kind
   * - 7:0
     - ramp index of the playing bank
     - level
   * - 15:8
     - length of the playing bank
     - level
   * - 16
     - a bank plays
     - level
   * - 17
     - playing bank
     - level
   * - 18
     - a play request is pending
     - level
   * - 19
     - pending bank
     - level
   * - 20
     - overrun: a boundary found the table load incomplete
     - sticky
   * - 21
     - write refused
     - sticky
   * - 22
     - play refused
     - sticky
   * - 23
     - the core is in reset, as the ring node sees it
     - level, live
   * - 24
     - BIST is enabled
     - level
   * - 25
     - DAC clip: a result of the combiner was saturated (release 1.5 and the
       8-target configuration, zero in releases 1.0 to 1.4)
     - sticky
   * - 39:26
     - zero
     -

Level fields come from the latest status snapshot. After a core reset the
level fields keep their values from before the reset until the first
snapshot after it arrives, and the index, length and playing bank fields
then read 0 until a bank plays. The pending bank is
meaningful only while bit 18 is set. Sticky flags are set by events in the
snapshots and cleared by a status clear or the ring reset. The specification
gives the clip event in The DAC clip flag.

Outcome of meeting requests
---------------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Table write to the playing bank
     - not written, write refused set
   * - Table write to the bank of a pending play request
     - not written, write refused set
   * - Table write while ``bist_en`` is high (first register)
     - not written, write refused set
   * - Table write to any other bank
     - the half is written with a bit mask, the other half is kept
   * - Play request while another is pending
     - refused, play refused set, the pending request is kept
   * - Play request with length 0 or greater than R
     - refused, play refused set
   * - Play request of the playing bank
     - accepted as pending. It restarts that bank at ramp 0 with the new
       length, and writes to that bank stay refused
   * - Play request during a table load or just before a boundary
     - pending from the cycle it is executed. The load at the next boundary
       fetches its ramp 0, and it plays from the clean boundary after that
   * - Boundary before the load is complete
     - overrun: no retune, overrun set, the ramp index advances and the next
       load starts
   * - BIST while a bank plays
     - functional reads stop. A boundary is an overrun if either ``bist_en``
       register is high when its sample is captured, or if BIST stopped the
       load before it (specification, BIST). The output then keeps the tones
       of the ramp that played
   * - Ring command while the core is in reset
     - reply not accepted, nothing changes in the core
   * - Ring command accepted in the two ``clk_ring`` cycles before the node
       sees a core reset
     - lost, although its reply said accepted
   * - Status clear, then a status read in a later ring cycle
     - the read shows only events that reached the ring domain after the clear
   * - Event arriving in the cycle of a status clear
     - kept
   * - First command after a core reset ends
     - replied not accepted until the node sees the core leave reset, from
       the fifth ``clk_ring`` edge after ``rst_core_n`` rises, then executed
       normally
   * - First command after a ring reset ends
     - the node forwards nothing while its own reset is being released, and
       replies not accepted to writes, plays and mutes through the fourth
       ``clk_ring`` edge after ``rst_ring_n`` rises, then executes normally
   * - First sample after the core reset ends
     - captured normally, its result is the first with ``dac_valid`` high

Tile ports
----------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Function
   * - ``clk_core``
     - in
     - 1
     - core clock
   * - ``rst_core_n``
     - in
     - 1
     - synchronized core reset, active low
   * - ``scan_en``
     - in
     - 1
     - scan shift enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4 each
     - scan chains
   * - ``advance``
     - in
     - 1
     - advancing cycle, from a stage 2 register of the top
   * - ``strobe``
     - in
     - 1
     - boundary sample in stage 2, from a stage 2 register of the top
   * - ``sample_i``, ``sample_q``
     - in
     - 14 each
     - stage 6 sample from the delay line
   * - ``load_valid``
     - in
     - 1
     - load word valid
   * - ``load_index``
     - in
     - 3
     - local scatterer of the load word
   * - ``load_word``
     - in
     - 63
     - entry bits 61:0 and the muted enable as bit 62
   * - ``out_i``, ``out_q``
     - out
     - 25 each
     - stage 9 tile output

The tile samples ``load_valid``, ``load_index`` and ``load_word`` in its load
register on advancing edges, and writes the shadow registers of the indexed
scatterer on the next advancing edge.

The 8-target configuration
--------------------------

The configuration ``geneva8`` has two scatterers per tile (S = 2) and the
ports, ring word format, status word and timing of the 16-target
configuration. Its DAC register holds the symmetric range, so ``dac_i`` and
``dac_q`` come straight from it, and status bit 25 carries the DAC clip flag
as in release 1.5. The fields whose values follow S are:

.. list-table::
   :header-rows: 1

   * - Word and field
     - Values at S = 2
   * - Write word, bits 41:40 and 39:32
     - tile ``t`` holds scatterers ``2 t`` and ``2 t + 1``. Address ``2 k + s``
       holds local scatterer ``s`` of ramp ``k``, for ramps 0 to 127, so
       every address 0 to 255 holds an entry
   * - Play argument, bits 7:0
     - lengths 1 to 128 are accepted. 0 and 129 to 255 are refused and set
       the play refused flag
   * - Mute argument, bits 19:0
     - bit ``n`` mutes scatterer ``n`` for bits 7:0, and bits 19:8 are
       ignored
   * - Status word, bits 7:0 and 15:8
     - the ramp index runs from 0 to 127 and the length from 1 to 128
   * - ``bist_address``
     - as for the write word, every address holds an entry
   * - Tile port ``load_index``
     - 0 or 1

The status word has no field for each scatterer, so it does not change with
S. A mute word takes effect as for every S: the next entry loaded for a
scatterer carries its enable with the mute applied, and its retune shows the
change (specification, Mute). The earliest strobe after a table load and the
minimum ramp length are given in the specification, The 8-target
configuration.
