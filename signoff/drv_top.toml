# drv_top, the block: implementation paths, modes and the hardened partition
include = ["signoff/drv_top.limits.toml", "signoff/drv_top.common.toml"]
design = "design.json"

[files]
synth = "build/drv_top/synth.v"
def = "build/drv_top/final.def"
gds = "build/drv_top/final.gds"

# The partition, hardened apart; its views come from its own layout run.
[[macro]]
name = "drv_stripe"
lef = "build/drv_stripe/views/drv_stripe.lef"
gds = "build/drv_stripe/final.gds"
lib = { slow = "build/drv_stripe/views/drv_stripe_ss.lib", typical = "build/drv_stripe/views/drv_stripe_tt.lib", fast = "build/drv_stripe/views/drv_stripe_ff.lib" }

# The window run is a bench of its own because the arbitration change's copy
# of the design's run list already holds the twelve runs allowed.
[[extra_bench]]
top = "drv_tb"
files = ["tb/drv_tb.sv"]
plusargs = ["+test=window"]
