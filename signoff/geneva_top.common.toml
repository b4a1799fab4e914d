[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's flops become scan flops after the floorplan and are stitched into chains 16 to 20 after placement"

# commands to the core and status to the ring
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.request_toggle", "u_core_port.status_toggle"]
stages = 3
reason = "the command and status toggles each pass three flops of the receiving clock"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.held_command", "u_core_port.status_held"]
reason = "held words, stable for a clk_ring period after their toggle flips, taken only on a change of the synchronized toggle"

# resets
[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_ring_n"]
modes = ["shift"]
reason = "scan_mode routes both reset ports around their synchronizers to every register, and the tester holds them while it shifts"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_ring_n"]
modes = ["func"]
reason = "each reset port asserts at once and reaches only two-flop release chains, its own domain's synchronizer and the other domain's in-reset flag"

# release 1.1: at least 10% under release 1.0's 48.3 mW on the same workload
[[goal]]
figure = "power_mw"
max = 43.4
