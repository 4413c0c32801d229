# drv_top around four instances of the spare base, laid out again from
# synthesis with spare cells of its own: the base layers of release 1.1.
include = ["signoff/drv_top.limits.toml", "signoff/drv_top.common.toml"]
name = "drv_top-spare"
design = "build/eco/design.json"

[files]
synth = "build/spare/drv_top/synth.v"
def = "build/spare/drv_top/final.def"
gds = "build/spare/drv_top/final.gds"

[[macro]]
name = "drv_stripe"
lef = "build/spare/drv_stripe/views/drv_stripe.lef"
gds = "build/spare/drv_stripe/final.gds"
lib = { slow = "build/spare/drv_stripe/views/drv_stripe_ss.lib", typical = "build/spare/drv_stripe/views/drv_stripe_tt.lib", fast = "build/spare/drv_stripe/views/drv_stripe_ff.lib" }

# The frozen top's window run, on the changed copy of the bench and cases
[[extra_bench]]
top = "drv_tb"
files = ["build/eco/src/tb/drv_tb.sv"]
plusargs = ["+test=window +cases=build/eco/src/tests/cases"]

# The chip sees the footprint of release 1.0: its ports, pin shapes and outline.
[frozen]
start = "build/drv_top/final.def"
keep = ["ports", "pins", "outline"]
reason = "the spare base replaces release 1.0 of the block in the same place on the chip, so its outline, ports and pins stay those of the 1.0 layout"
