# drv_stripe of the 1.5 GHz speed grade: the metal build's function, laid
# out again from synthesis with spare cells in the footprint of release 1.1.
include = ["signoff/drv_stripe-1500.limits.toml", "signoff/drv_stripe.shared.toml"]
name = "drv_stripe-1500"
design = "build/grade/drv_stripe.json"

[files]
synth = "build/grade/drv_stripe/synth.v"
def = "build/grade/drv_stripe/final.def"
gds = "build/grade/drv_stripe/final.gds"

[[mode]]
name = "func"
sdc = ["build/grade/src/flow/drv_stripe.func.sdc"]
vars = { SDC_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["build/grade/src/flow/drv_stripe.func.sdc"]
vars = { SDC_MODE = "shift" }

# Ports to and from the top's column registers, from the top's budgets at
# 666.6 ps: an input may arrive 400 ps after the partition's mean clock
# arrival, an output leaves by 250 ps after it.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.4166]

[[crossing]]
scheme = "qualified"
from = ["u_ring.u_segment.config_held*", "u_ring.u_segment.status_held*"]
reason = "held configuration and status; the floor is held still while a transfer is pending and taken only after the synchronized request, and the status is loaded into the ring only after the synchronized acknowledge"

# The chip sees the footprint of release 1.1: its ports, pin shapes and outline.
[frozen]
start = "build/spare/drv_stripe/final.def"
keep = ["ports", "pins", "outline"]
reason = "the speed grade replaces release 1.1 of the partition in the same place at the top, so its outline, ports and pins stay those of the spare base"
