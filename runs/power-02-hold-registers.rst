Power 02: registers that hold take no clock edge
================================================

The baseline (run ``power-01-baseline``) showed most of the top's registers
clocked in every cycle although they change only on a command, a load or a
BIST access, and each tile loading its prepared increments, gains and load
register on every advance. Each such group was put behind a clock gate whose
enable is the condition that its load multiplexer used before:

.. list-table::
   :header-rows: 1

   * - Unit
     - Group
     - Enable
   * - BIST port
     - write data, mask (128)
     - first ``bist_en`` register
   * - BIST port
     - read return (64)
     - a returning word, or reset
   * - sequencer
     - play state and pending request (52)
     - boundary, swap or accepted play request, or reset
   * - sequencer
     - mute (20)
     - mute command, or reset
   * - sequencer
     - write address and data (40)
     - write command
   * - core port
     - command word (45), status snapshot (24)
     - command arrival, status take
   * - ring node
     - held command (45), status (24)
     - command taken, status arrival or clear, or reset
   * - feeder
     - sample capture (28), delay line head (28)
     - ``adc_valid``, stage 1 valid
   * - tile
     - prepared increments (160)
     - shadow load on the previous advancing edge, or reset
   * - tile
     - gains and enables (75)
     - strobe at stage 4, or reset
   * - tile
     - load index and word (66)
     - ``load_valid``

The table pairs keep their read-in-flight and load registers (nine flops in
each pair) on the free clock, fewer than a gate's group of 16, and their read
registers were already gated.

The run was a full build and sign-off of commit ``6828cda`` with the fence
change of ``6323f8e``, at four threads in a separate work tree. Both levels
passed every check but ``record`` (the figures moved by design) and, at the
top, ``levels``, which follows the tile's verdict.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - This run
   * - Block power (mW)
     - 48.297
     - 42.927
   * - Tile power (mW)
     - 7.641
     - 7.217
   * - Top's own logic (mW)
     - 17.733
     - 14.059
   * - BIST port (mW)
     - 2.073
     - 0.545
   * - Sequencer (mW)
     - 1.119
     - 0.409
   * - Core port and ring node (mW)
     - 0.83
     - 0.39
   * - Feeder (mW)
     - 1.32
     - 1.07
   * - Top's shared clock trunk (mW)
     - 1.92
     - 1.18
   * - Top registers behind a gate
     - 500 of 1,527
     - 998 of 1,527
   * - Tile prepared increments with their gates and flags (mW)
     - 0.376
     - 0.075
   * - Tile setup and hold slack (ns)
     - +0.299, +0.077
     - +0.122, +0.058
   * - Top setup and hold slack (ns)
     - +0.095, +0.072
     - +0.135, +0.068

The unit figures come from ``make power-report`` on the two sign-off runs;
the release column is that of run ``power-01-baseline`` as the present report
gives it.

The capture-monitor pipeline rose from 6.58 to 6.70 mW. Its clock branch grew
from 0.26 to 0.47 mW as the tree builder, with fewer free sinks elsewhere,
gave its 320 registers branches of their own.

The number of endpoints under exceptions rose from 1,202 to 1,210. A trace
from the reset ports in shift mode finds four new endpoints: the enables of
the four new top gates that open in reset (sequencer play and mute, BIST
return, ring node status), which ``scan_mode`` connects to the reset ports.
The reset ports' bound of 25 ns in shift mode covers them, and ``scan_en``
opens those gates in that mode anyway.

Not run at this step: the project's own checks (flat timing, clock tree,
scan shift). They ran on the later runs.
