# drv_top at 1.35 GHz: the modes of the frozen build, the arbitration change
# and release 1.1
include = ["signoff/drv_top.shared.toml"]

[[mode]]
name = "func"
sdc = ["flow/drv_top.func.sdc"]
vars = { SDC_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["flow/drv_top.func.sdc"]
vars = { SDC_MODE = "shift" }
