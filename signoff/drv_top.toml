# drv_top, the block: implementation paths, modes and the hardened partition
include = "signoff/drv_top.limits.toml"
design = "design.json"

[files]
synth = "build/drv_top/synth.v"
def = "build/drv_top/final.def"
gds = "build/drv_top/final.gds"

[[mode]]
name = "func"
sdc = ["flow/drv_top.func.sdc"]
vars = { SDC_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["flow/drv_top.func.sdc"]
vars = { SDC_MODE = "shift" }

[[macro]]
name = "fakeram_256x64"

# The partition, hardened apart; its views come from its own layout run.
[[macro]]
name = "drv_stripe"
lef = "build/drv_stripe/views/drv_stripe.lef"
gds = "build/drv_stripe/final.gds"
lib = { slow = "build/drv_stripe/views/drv_stripe_ss.lib", typical = "build/drv_stripe/views/drv_stripe_tt.lib", fast = "build/drv_stripe/views/drv_stripe_ff.lib" }

# Feed points of the bumps on the M9 straps, 50 um apart on each rail. Written
# by flow/top/pdn.tcl into build/drv_top/power_sources.toml and copied here;
# they follow the die outline.
[power]
sources.VDD = [
  ["M9", 30.294, 25.000],
  ["M9", 19.494, 25.000],
  ["M9", 73.494, 25.000],
  ["M9", 127.494, 25.000],
  ["M9", 181.494, 25.000],
  ["M9", 170.694, 25.000],
  ["M9", 224.694, 25.000],
  ["M9", 278.694, 25.000],
  ["M9", 267.894, 25.000],
  ["M9", 332.694, 25.000],
  ["M9", 321.894, 25.000],
  ["M9", 375.894, 25.000],
  ["M9", 429.894, 25.000],
  ["M9", 419.094, 25.000],
  ["M9", 473.094, 25.000],
  ["M9", 527.094, 25.000],
  ["M9", 30.294, 75.000],
  ["M9", 19.494, 75.000],
  ["M9", 73.494, 75.000],
  ["M9", 127.494, 75.000],
  ["M9", 181.494, 75.000],
  ["M9", 170.694, 75.000],
  ["M9", 224.694, 75.000],
  ["M9", 278.694, 75.000],
  ["M9", 267.894, 75.000],
  ["M9", 332.694, 75.000],
  ["M9", 321.894, 75.000],
  ["M9", 375.894, 75.000],
  ["M9", 429.894, 75.000],
  ["M9", 419.094, 75.000],
  ["M9", 473.094, 75.000],
  ["M9", 527.094, 75.000],
  ["M9", 30.294, 125.000],
  ["M9", 19.494, 125.000],
  ["M9", 73.494, 125.000],
  ["M9", 127.494, 125.000],
  ["M9", 181.494, 125.000],
  ["M9", 170.694, 125.000],
  ["M9", 224.694, 125.000],
  ["M9", 278.694, 125.000],
  ["M9", 267.894, 125.000],
  ["M9", 332.694, 125.000],
  ["M9", 321.894, 125.000],
  ["M9", 375.894, 125.000],
  ["M9", 429.894, 125.000],
  ["M9", 419.094, 125.000],
  ["M9", 473.094, 125.000],
  ["M9", 527.094, 125.000],
  ["M9", 30.294, 175.000],
  ["M9", 19.494, 175.000],
  ["M9", 73.494, 175.000],
  ["M9", 127.494, 175.000],
  ["M9", 181.494, 175.000],
  ["M9", 170.694, 175.000],
  ["M9", 224.694, 175.000],
  ["M9", 278.694, 175.000],
  ["M9", 267.894, 175.000],
  ["M9", 332.694, 175.000],
  ["M9", 321.894, 175.000],
  ["M9", 375.894, 175.000],
  ["M9", 429.894, 175.000],
  ["M9", 419.094, 175.000],
  ["M9", 473.094, 175.000],
  ["M9", 527.094, 175.000],
  ["M9", 30.294, 225.000],
  ["M9", 19.494, 225.000],
  ["M9", 73.494, 225.000],
  ["M9", 127.494, 225.000],
  ["M9", 181.494, 225.000],
  ["M9", 170.694, 225.000],
  ["M9", 224.694, 225.000],
  ["M9", 278.694, 225.000],
  ["M9", 267.894, 225.000],
  ["M9", 332.694, 225.000],
  ["M9", 321.894, 225.000],
  ["M9", 375.894, 225.000],
  ["M9", 429.894, 225.000],
  ["M9", 419.094, 225.000],
  ["M9", 473.094, 225.000],
  ["M9", 527.094, 225.000],
]
sources.VSS = [
  ["M9", 57.294, 50.000],
  ["M9", 46.494, 50.000],
  ["M9", 100.494, 50.000],
  ["M9", 154.494, 50.000],
  ["M9", 143.694, 50.000],
  ["M9", 197.694, 50.000],
  ["M9", 251.694, 50.000],
  ["M9", 305.694, 50.000],
  ["M9", 294.894, 50.000],
  ["M9", 348.894, 50.000],
  ["M9", 402.894, 50.000],
  ["M9", 392.094, 50.000],
  ["M9", 456.894, 50.000],
  ["M9", 446.094, 50.000],
  ["M9", 500.094, 50.000],
  ["M9", 57.294, 100.000],
  ["M9", 46.494, 100.000],
  ["M9", 100.494, 100.000],
  ["M9", 154.494, 100.000],
  ["M9", 143.694, 100.000],
  ["M9", 197.694, 100.000],
  ["M9", 251.694, 100.000],
  ["M9", 305.694, 100.000],
  ["M9", 294.894, 100.000],
  ["M9", 348.894, 100.000],
  ["M9", 402.894, 100.000],
  ["M9", 392.094, 100.000],
  ["M9", 456.894, 100.000],
  ["M9", 446.094, 100.000],
  ["M9", 500.094, 100.000],
  ["M9", 57.294, 150.000],
  ["M9", 46.494, 150.000],
  ["M9", 100.494, 150.000],
  ["M9", 154.494, 150.000],
  ["M9", 143.694, 150.000],
  ["M9", 197.694, 150.000],
  ["M9", 251.694, 150.000],
  ["M9", 305.694, 150.000],
  ["M9", 294.894, 150.000],
  ["M9", 348.894, 150.000],
  ["M9", 402.894, 150.000],
  ["M9", 392.094, 150.000],
  ["M9", 456.894, 150.000],
  ["M9", 446.094, 150.000],
  ["M9", 500.094, 150.000],
  ["M9", 57.294, 200.000],
  ["M9", 46.494, 200.000],
  ["M9", 100.494, 200.000],
  ["M9", 154.494, 200.000],
  ["M9", 143.694, 200.000],
  ["M9", 197.694, 200.000],
  ["M9", 251.694, 200.000],
  ["M9", 305.694, 200.000],
  ["M9", 294.894, 200.000],
  ["M9", 348.894, 200.000],
  ["M9", 402.894, 200.000],
  ["M9", 392.094, 200.000],
  ["M9", 456.894, 200.000],
  ["M9", 446.094, 200.000],
  ["M9", 500.094, 200.000],
  ["M9", 57.294, 250.000],
  ["M9", 46.494, 250.000],
  ["M9", 100.494, 250.000],
  ["M9", 154.494, 250.000],
  ["M9", 143.694, 250.000],
  ["M9", 197.694, 250.000],
  ["M9", 251.694, 250.000],
  ["M9", 305.694, 250.000],
  ["M9", 294.894, 250.000],
  ["M9", 348.894, 250.000],
  ["M9", 402.894, 250.000],
  ["M9", 392.094, 250.000],
  ["M9", 456.894, 250.000],
  ["M9", 446.094, 250.000],
  ["M9", 500.094, 250.000],
]

# Crossings: the reset pins and the ring segment's handshake. Each partition
# takes both raw resets at its own pins and synchronizes them itself, which
# its own run's crossing check verifies; here that part is taken on the reason.
[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n"]
to = ["u_stripe0", "u_stripe1", "u_stripe2", "u_stripe3"]
reason = "the partitions' reset pins are asynchronous inputs, each synchronized inside the partition by drv_reset_sync in both clock domains"

[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
reason = "asynchronous reset pins; each reaches only two-stage reset synchronizers (drv_reset_sync), one in each clock domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.u_segment.request*", "u_ring.u_segment.acknowledge*"]
reason = "toggle handshake of the ring's top segment; each toggle enters the other domain through a two-stage drv_sync"

[[crossing]]
scheme = "qualified"
from = ["u_ring.u_segment.config_held*", "u_ring.u_segment.status_held*"]
reason = "held configuration and status; they stay still while a transfer is pending and are taken only after the synchronized request or acknowledge"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in and the chains stitched during layout; the RTL ties scan_out low"
