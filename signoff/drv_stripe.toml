# drv_stripe, the hardened partition: implementation paths and the partition's own
# port budgets, which the top's budgets leave to it.
include = ["signoff/drv_stripe.limits.toml", "signoff/drv_stripe.common.toml"]
design = "designs/drv_stripe.json"

[files]
synth = "build/drv_stripe/synth.v"
def = "build/drv_stripe/final.def"
gds = "build/drv_stripe/final.gds"

[[mode]]
name = "func"
sdc = ["flow/drv_stripe.func.sdc"]
vars = { SDC_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["flow/drv_stripe.func.sdc"]
vars = { SDC_MODE = "shift" }

# The held configuration (the reserved floor field) is read by nothing and has no
# register left; the held status crosses to the ring side.
[[crossing]]
scheme = "qualified"
from = ["u_ring.u_segment.status_held*"]
reason = "held status; it stays still until the next transfer and is loaded into the ring only after the synchronized acknowledge"
