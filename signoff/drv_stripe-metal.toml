# drv_stripe with the symmetric clip, made on the routed spare base with
# spare cells and metal alone. Same limits as the frozen build.
include = ["signoff/drv_stripe.limits.toml", "signoff/drv_stripe.common.toml"]
name = "drv_stripe-metal"
design = "build/metal/drv_stripe.json"

[files]
synth = "build/metal/drv_stripe/synth.v"
def = "build/metal/drv_stripe/final.def"
gds = "build/metal/drv_stripe/final.gds"

[[mode]]
name = "func"
sdc = ["build/metal/src/flow/drv_stripe.func.sdc"]
vars = { SDC_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["build/metal/src/flow/drv_stripe.func.sdc"]
vars = { SDC_MODE = "shift" }

[[crossing]]
scheme = "qualified"
from = ["u_ring.u_segment.config_held*", "u_ring.u_segment.status_held*"]
reason = "held configuration and status; the floor is held still while a transfer is pending and taken only after the synchronized request, and the status is loaded into the ring only after the synchronized acknowledge"

# Every cell of the spare base stays where it is, fill included: the change
# is in metal and via masks only.
[frozen]
start = "build/spare/drv_stripe/final.def"
keep = ["base_layers", "pins", "outline"]
reason = "a metal-only change on the spare base: spare gates are rewired, no cell is added, removed or moved, and the outline and pins stay those of the base"
