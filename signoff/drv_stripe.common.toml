# drv_stripe at 1.35 GHz: what the frozen build, the arbitration change and
# release 1.1 share
include = ["signoff/drv_stripe.shared.toml"]

# Ports to and from the top's column registers: an input may arrive 400 ps after
# the partition's mean clock arrival, an output leaves by 250 ps after it.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.4907]
