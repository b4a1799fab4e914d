Power 03: SRAM data and mask pins follow only their own writes
==============================================================

Run ``power-01-baseline`` traced the 1.74 mW of the eight SRAMs to their
data and mask pins, which the kit's view charges 0.23 pJ for a rising and
0.10 pJ for a falling transition. Every ring write drove its 32-bit word to
both halves of the data pins of all eight SRAMs, and its mask selected the
low or high half, so the alternation of low and high writes flipped all 64
mask pins of every SRAM.

Each SRAM's data and mask pins are now driven only while that SRAM is
written, and only in the half that the write fills. They stay low otherwise.
The functional port samples them only with ``A_MEN`` and ``A_WEN`` high, so
the stored words are those of release 1.0. The BIST pins are unchanged.

The figures come from the run of the next records (``power-05``, commit
``6323f8e``, eight threads), which holds this change with the tile's root
gate. Only this change touches the SRAM class, since run ``power-02`` left
it at the baseline's value.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run ``power-02``
     - Run ``power-05``
   * - Eight SRAMs (mW)
     - 1.743
     - 0.587
   * - One SRAM (mW)
     - 0.218
     - 0.073
   * - Table pair with its two SRAMs (mW)
     - 0.64 to 0.66
     - 0.33 to 0.38
   * - Worst SRAM read path into a pair read register, slow (ns)
     - not read
     - +0.096 (pair 1, bank B)

The read path from the SRAMs, which the release review asked to keep no worse
than +0.095 ns, met with +0.096 ns. The change adds gates only on the write
side of the SRAM, ahead of pins with several nanoseconds of slack.
