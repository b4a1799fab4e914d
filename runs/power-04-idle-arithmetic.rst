Power 04: no idle arithmetic in the workload
============================================

The workload keeps each scatterer's enable low for 56% of its time
(``enable_active`` high for 43.5% of run ``power-01-baseline``), and a
disabled scatterer multiplies its tone by a gain of zero. Stages 4 and 5 of
every scatterer were therefore put behind gates that opened only while the
entry in use, the shadow entry or one being loaded was enabled, so that a
disabled scatterer's lookup, correction and gain product would hold
(commit ``2cfba97``).

The run of commit ``6323f8e`` (the same run as ``power-05``) showed that it
does not pay. The gates of stages 4 and 5 were open for 7.74e7 clock edges a
second against 7.80e7 for the tile's root gate, so they closed in 0.7% of the
advancing cycles. The scatterers are disabled while no samples stream, before
the first play and between table fills, when nothing advances anyway. The
register and combinational power of stages 4 and 5 did not move:

.. list-table::
   :header-rows: 1

   * - Group, one tile (mW)
     - Release 1.0
     - This run
   * - Stage 5 sine registers and correction
     - 0.215, 0.318
     - 0.206, 0.316
   * - Stage 4 table value registers (``value_n``)
     - 0.189, 0.115
     - 0.188, 0.105
   * - Stage 6 tone registers and gain products
     - 0.427, 1.177
     - 0.432, 1.137

The gates were removed again (commit ``63b571b``), and stages 4 and 5 hang on
the tile's root gate. No other operand isolation was tried, since the report
shows no unit whose arithmetic switches while its result is unused.
