# drv_top around four instances of the changed partition. The top's own
# layout is the frozen build's; only the partition's views and GDS are new.
include = ["signoff/drv_top.limits.toml", "signoff/drv_top.common.toml"]
name = "drv_top-eco"
design = "build/eco/design.json"

[files]
synth = "build/drv_top/synth.v"
def = "build/eco/drv_top/final.def"
gds = "build/eco/drv_top/final.gds"

[[macro]]
name = "drv_stripe"
lef = "build/eco/drv_stripe/views/drv_stripe.lef"
gds = "build/eco/drv_stripe/final.gds"
lib = { slow = "build/eco/drv_stripe/views/drv_stripe_ss.lib", typical = "build/eco/drv_stripe/views/drv_stripe_tt.lib", fast = "build/eco/drv_stripe/views/drv_stripe_ff.lib" }

# Nothing of the top itself may change.
[frozen]
start = "build/drv_top/final.def"
keep = ["ports", "netlist", "clock_tree", "placement", "base_layers", "pins", "pin_order", "outline"]
layers = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "V1", "V2", "V3", "V4", "V5", "V6", "V7", "V8"]
reason = "the change lies inside the partition; the top keeps its netlist, cells, wires and pins, and its four instances take the new partition"
