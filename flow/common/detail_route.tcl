# Detailed routing

source [file dirname [info script]]/settings.tcl
open_stage 10_global_route {SS FF}

# The guides of the global route are not kept in the database
set_routing_adjustments
global_route

detailed_route \
  -bottom_routing_layer M2 \
  -top_routing_layer $top_layer \
  -output_drc $results/reports/route_drc.rpt \
  -verbose 1
run_hook post_route

save_stage 11_detail_route
