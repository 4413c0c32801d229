# drv_stripe: what every build of the partition shares (memories, clock
# drivers, ring and scan budgets, crossings and scan). The budgets of the
# ports to the top follow the clock and stand in each build's own file.

[[macro]]
name = "fakeram_256x64"

[[timing.port]]
name = "clk"
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "ring_clk"
driver = "BUFx4_ASAP7_75t_R"

# Ring segment, against ring_clk, with the top's share. ring_sdo feeds the
# next partition's ring_sdi directly, so it leaves between 0.1 and 1.0 ns.
[[timing.port]]
name = "ring_sdo"
modes = ["func"]
output_ns = [-0.1, 4.0]

[[timing.port]]
name = "ring_sdo"
modes = ["shift"]
output_ns = [-0.1, 9.0]

[[timing.port]]
name = "ring_*"
modes = ["func"]
input_ns = [0.0, 2.2]
output_ns = [0.0, 2.2]

# Scan ports in functional mode, against the clock of their chain
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# Crossings: the reset pins and the ring segment's handshake
[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
reason = "the top's asynchronous reset pins; each reaches only two-stage reset synchronizers (drv_reset_sync), one in each clock domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.u_segment.request*", "u_ring.u_segment.acknowledge*"]
reason = "toggle handshake of the partition's ring segment; each toggle enters the other domain through a two-stage drv_sync"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in and the chains stitched during layout; the RTL ties scan_out low"
