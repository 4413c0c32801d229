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
  "_082527_", "_083238_", "_083239_", "_083240_", "_083241_", "_083242_",
  "_083244_", "_083245_", "_083246_", "_083247_", "_083248_", "_083249_",
  "_083250_", "_083251_", "_083252_", "_083253_", "_083254_", "_083255_",
  "_083256_", "_083257_", "_083258_", "_083259_", "_083260_", "_083261_",
  "_083262_", "_083263_", "_083264_", "_083265_", "_083266_", "_083267_",
  "_083268_", "_083269_", "_083270_", "_083271_", "_083272_", "_083273_",
  "_083274_", "_083275_", "_083276_", "_083277_", "_083278_", "_083279_",
  "_083280_", "_083281_", "_083282_", "_083283_", "_083284_", "_083285_",
  "_083286_", "_083287_", "_083288_", "_083289_", "_083290_", "_083291_",
  "_083292_", "_083293_", "_083294_", "_083295_", "rebuffer15943",
  "rebuffer3839", "rebuffer435", "rebuffer436", "rebuffer440", "rebuffer442",
  "rebuffer444", "rebuffer445", "rebuffer446", "rebuffer449", "rebuffer4972",
  "rebuffer4973", "rebuffer7702", "remap7046"
]
reason = "the arbitration change keeps the partition's outline, pins and macro placement, so the top and its four instances stay as they are; it adds 66 registers and removes the gates of the old vote that lost their loads, and no other cell moves or goes"

# The change's own targets: a small patch, with no frozen cell moved
[[goal]]
figure = "cells_added"
max = 1000

[[goal]]
figure = "cells_moved"
max = 0
