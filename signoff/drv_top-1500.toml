# drv_top of the 1.5 GHz speed grade, around four drv_stripe-1500
# partitions, laid out again from synthesis with spare cells in the
# footprint of release 1.1.
include = ["signoff/drv_top-1500.limits.toml", "signoff/drv_top.shared.toml"]
name = "drv_top-1500"
design = "build/grade/design.json"

[files]
synth = "build/grade/drv_top/synth.v"
def = "build/grade/drv_top/final.def"
gds = "build/grade/drv_top/final.gds"

[[mode]]
name = "func"
sdc = ["build/grade/src/flow/drv_top.func.sdc"]
vars = { SDC_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["build/grade/src/flow/drv_top.func.sdc"]
vars = { SDC_MODE = "shift" }

[[macro]]
name = "drv_stripe"
lef = "build/grade/drv_stripe/views/drv_stripe.lef"
gds = "build/grade/drv_stripe/final.gds"
lib = { slow = "build/grade/drv_stripe/views/drv_stripe_ss.lib", typical = "build/grade/drv_stripe/views/drv_stripe_tt.lib", fast = "build/grade/drv_stripe/views/drv_stripe_ff.lib" }

# The chip sees the footprint of release 1.1: its ports, pin shapes and outline.
[frozen]
start = "build/spare/drv_top/final.def"
keep = ["ports", "pins", "outline"]
reason = "the speed grade replaces release 1.1 of the block in the same place on the chip, so its outline, ports and pins stay those of the spare base"

# The frozen top's window run, on the grade's copy of the bench and cases
[[extra_bench]]
top = "drv_tb"
files = ["build/grade/src/tb/drv_tb.sv"]
plusargs = ["+test=window +cases=build/grade/src/tests/cases"]

# The grade's window case: the same run with the stall set for the grade's
# solver. make grade-window-probe shows on a copy of it that stripe 1's
# resampler meets the read conflict.
[[extra_bench]]
top = "drv_tb"
files = ["build/grade/window/drv_tb.sv"]
plusargs = ["+test=window +cases=build/grade/src/tests/cases"]
