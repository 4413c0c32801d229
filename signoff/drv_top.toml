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

# Crossings: the reset pins and the ring segment's handshake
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
