# drv_stripe with the arbitration change, built as an ECO on the frozen
# partition's routed database. Same limits as the frozen build.
include = ["signoff/drv_stripe.limits.toml", "signoff/drv_stripe.common.toml"]
name = "drv_stripe-eco"
design = "build/eco/drv_stripe.json"

[files]
synth = "build/eco/drv_stripe/synth.v"
def = "build/eco/drv_stripe/final.def"
gds = "build/eco/drv_stripe/final.gds"

# The change has its own constraints: the floor now crosses into clk.
[[mode]]
name = "func"
sdc = ["build/eco/src/flow/drv_stripe.func.sdc"]
vars = { SDC_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["build/eco/src/flow/drv_stripe.func.sdc"]
vars = { SDC_MODE = "shift" }

# The floor now has a function: its held copy crosses into the clk domain on
# the same handshake as the status goes the other way.
[[crossing]]
scheme = "qualified"
from = ["u_ring.u_segment.config_held*", "u_ring.u_segment.status_held*"]
reason = "held configuration and status; the floor is held still while a transfer is pending and taken only after the synchronized request, and the status is loaded into the ring only after the synchronized acknowledge"

# Outline, pins, the clock tree and every frozen cell's place stay as routed
# in the frozen build. The exceptions are the change's new registers, which
# join the tree, and the gates of the old vote that it left without a load,
# as the ECO stage lists them in reports/eco_removed_cells.txt.
[frozen]
start = "build/drv_stripe/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
  "*.fitted_weak*", "*.pending_weak*", "*.rs_weak*", "*.weak_delay*",
  "u_ring.floor_level*", "u_ring.u_segment.config_held*",
  "_082145_", "_082147_", "_082149_", "_082450_", "_082451_", "_082452_",
  "_082453_", "_082454_", "_082455_", "_082456_", "_082457_", "_082458_",
  "_082459_", "_082460_", "_082461_", "_082462_", "_082463_", "_082464_",
  "_082465_", "_082466_", "_082467_", "_082468_", "_082469_", "_082470_",
  "_082471_", "_082472_", "_082473_", "_082474_", "_082475_", "_082476_",
  "_082477_", "_082478_", "_082479_", "_082480_", "_082481_", "_082482_",
  "_082483_", "_082484_", "_082485_", "_082486_", "_082487_", "_082488_",
  "_082489_", "_082490_", "_082491_", "_082492_", "_082493_", "_082494_",
  "_082495_", "_082496_", "_082497_", "_082498_", "_082499_", "_082500_",
  "_082501_", "_082502_", "_082503_", "_082504_", "rebuffer18236", "rebuffer18281",
  "rebuffer20", "rebuffer3375", "rebuffer3377", "rebuffer3378", "rebuffer3379", "rebuffer3381",
  "rebuffer3386",
]
reason = "the arbitration change keeps the partition's outline, pins and macro placement, so the top and its four instances stay as they are; it adds 66 registers and removes the gates of the old vote that lost their loads, and no other cell moves or goes"

# The change's own targets: a small patch, with no frozen cell moved
[[goal]]
figure = "cells_added"
max = 1000

[[goal]]
figure = "cells_moved"
max = 0
