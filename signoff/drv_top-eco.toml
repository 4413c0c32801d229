# drv_top around four instances of the changed partition. The top's own
# layout is the frozen build's, read from its own DEF, so it needs no [frozen]
# table; only the partition's views and the merged GDS are new.
include = ["signoff/drv_top.limits.toml", "signoff/drv_top.common.toml"]
name = "drv_top-eco"
design = "build/eco/design.json"

[files]
synth = "build/drv_top/synth.v"
def = "build/drv_top/final.def"
gds = "build/eco/drv_top/final.gds"

[[macro]]
name = "drv_stripe"
lef = "build/eco/drv_stripe/views/drv_stripe.lef"
gds = "build/eco/drv_stripe/final.gds"
lib = { slow = "build/eco/drv_stripe/views/drv_stripe_ss.lib", typical = "build/eco/drv_stripe/views/drv_stripe_tt.lib", fast = "build/eco/drv_stripe/views/drv_stripe_ff.lib" }

# The frozen top's window run, on the changed copy of the bench and cases
[[extra_bench]]
top = "drv_tb"
files = ["build/eco/src/tb/drv_tb.sv"]
plusargs = ["+test=window +cases=build/eco/src/tests/cases"]
