# the tile's own port budgets, as its constraints give them. In the top's
# signed-off layout (top run 05, slow corner) the pins are reached at most
# 0.86 ns (advance), 0.40 ns (strobe), 2.25 ns (sample), 1.93 ns (load word)
# and 0.67 ns (reset) after the mean clock arrival at the tile's registers.
[[timing.port]]
name = ["advance"]
input_ns = [0.0, 1.5]

[[timing.port]]
name = ["sample_i*", "sample_q*"]
input_ns = [0.0, 3.0]

[[timing.port]]
name = ["load_*"]
input_ns = [0.0, 2.5]

[[timing.port]]
name = ["scan_en", "scan_in*"]
input_ns = [0.0, 3.5]

[[timing.port]]
name = ["scan_out*"]
output_ns = [0.0, 3.5]

[[timing.port]]
name = ["out_i*", "out_q*"]
output_ns = [0.0, 3.0]

[[timing.port]]
name = ["clk_core"]
driver = "sg13g2_buf_8"

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_2"
load_ff = 20.0

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops are swapped in after the floorplan and stitched into chains after placement"

# the top's bench, which tests the tile where it stands, holds the table SRAMs
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"
