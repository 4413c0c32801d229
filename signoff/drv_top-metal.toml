# drv_top around four instances of the partition with the symmetric clip.
# The top's own layout is the spare base's, read from its own DEF; only the
# partition's views and the merged GDS are new.
include = ["signoff/drv_top.limits.toml", "signoff/drv_top.common.toml"]
name = "drv_top-metal"
design = "build/metal/design.json"

[files]
synth = "build/spare/drv_top/synth.v"
def = "build/spare/drv_top/final.def"
gds = "build/metal/drv_top/final.gds"

[[macro]]
name = "drv_stripe"
lef = "build/metal/drv_stripe/views/drv_stripe.lef"
gds = "build/metal/drv_stripe/final.gds"
lib = { slow = "build/metal/drv_stripe/views/drv_stripe_ss.lib", typical = "build/metal/drv_stripe/views/drv_stripe_tt.lib", fast = "build/metal/drv_stripe/views/drv_stripe_ff.lib" }

# The frozen top's window run, on the metal build's copy of the bench and cases
[[extra_bench]]
top = "drv_tb"
files = ["build/metal/src/tb/drv_tb.sv"]
plusargs = ["+test=window +cases=build/metal/src/tests/cases"]
