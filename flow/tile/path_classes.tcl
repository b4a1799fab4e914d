set path_classes {
  {strobe to accumulators} {strobe} *
  {advance enable} {advance} *
  {reset} {rst_core_n} *
  {accumulator loop} {g_scatterer*.u_scatterer.phase* g_scatterer*.u_scatterer.increment_prepared* g_scatterer*.u_scatterer.frequency_active*} {g_scatterer*.u_scatterer.phase*/D}
  {phase to amplitude} * {g_scatterer*.u_scatterer.*_s4*/D g_scatterer*.u_scatterer.*_s5*/D}
  {tone products} * {g_scatterer*.u_scatterer.tone_*/D}
  {tone sums and mixer} * {u_mixer.*/D}
  {load bus} {load_*} *
  {sample} {sample_*} *
}
source flow/common/path_classes.tcl
