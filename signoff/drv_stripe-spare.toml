# drv_stripe with the arbitration change, laid out again from synthesis with
# spare cells: the base layers of release 1.1. Same limits as the frozen build.
include = ["signoff/drv_stripe.limits.toml", "signoff/drv_stripe.common.toml"]
name = "drv_stripe-spare"
design = "build/eco/drv_stripe.json"

[files]
synth = "build/eco/drv_stripe/synth.v"
def = "build/spare/drv_stripe/final.def"
gds = "build/spare/drv_stripe/final.gds"

[[mode]]
name = "func"
sdc = ["build/eco/src/flow/drv_stripe.func.sdc"]
vars = { SDC_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["build/eco/src/flow/drv_stripe.func.sdc"]
vars = { SDC_MODE = "shift" }

[[crossing]]
scheme = "qualified"
from = ["u_ring.u_segment.config_held*", "u_ring.u_segment.status_held*"]
reason = "held configuration and status; the floor is held still while a transfer is pending and taken only after the synchronized request, and the status is loaded into the ring only after the synchronized acknowledge"

# The chip sees the footprint of release 1.0: its ports, pin shapes and outline.
[frozen]
start = "build/drv_stripe/final.def"
keep = ["ports", "pins", "outline"]
reason = "the spare base replaces release 1.0 of the partition in the same place at the top, so its outline, ports and pins stay those of the 1.0 layout"
