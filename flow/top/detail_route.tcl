# Detailed routing of the top: the common steps, with a tighter output
# budget set between opening the stage and the repair after routing

source [file dirname [info script]]/../common/settings.tcl
open_stage 10_global_route {SS FF}

# The chip counts the detector and shift outputs' 330 ps from the block's
# mean clock arrival, which the partitions' earlier clocks pull ahead of the
# top's own mean. On the routed top the worst of these outputs read +27.1 ps
# in the top's view and -2.2 ps in flat timing, so the repair after routing
# holds them to 40 ps less than their budget, which leaves flat timing
# some 8 ps. The SDC keeps the plain budget for sign-off.
set_output_delay {*}[at_mean_arrival clk] -max [expr {330 + 40}] \
  [get_ports {det_valid det_data* shift_valid shift_data*}]

set_routing_adjustments
global_route

detailed_route \
  -bottom_routing_layer M2 \
  -top_routing_layer $top_layer \
  -output_drc $results/reports/route_drc.rpt \
  -verbose 1
run_hook post_route

save_stage 11_detail_route
