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
