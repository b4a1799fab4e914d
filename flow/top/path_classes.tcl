set path_classes {
  {SRAM read} {g_pair*.u_table_pair.g_bank*.u_sram.u_macro} {g_pair*.u_table_pair.pair_data*/D}
  {SRAM address and write} * {g_pair*.u_table_pair.g_bank*.u_sram.u_macro/A_*}
  {combiner stage 10} * {u_combiner.west_sum*/D u_combiner.east_sum*/D}
  {combiner to dac} * {u_combiner.dac_*/D}
  {enable and strobe broadcast} * {u_tile*/advance u_tile*/strobe}
  {load bus} * {u_tile*/load_*}
  {sample broadcast} * {u_tile*/sample_*}
  {BIST} {u_bist.*} *
  {pass-through} {u_capture_pipe.*} *
}
source flow/common/path_classes.tcl
