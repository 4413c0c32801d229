# Global routing, then repair on the routed estimates

source [file dirname [info script]]/settings.tcl
open_stage 9_cts {SS FF}

set_routing_adjustments
global_route -congestion_report_file $results/reports/congestion.rpt

estimate_parasitics -global_routing
report_timing_summary global_route_before_repair

global_route -start_incremental
repair_setup_and_hold 5
global_route -end_incremental -congestion_report_file $results/reports/congestion_repaired.rpt

estimate_parasitics -global_routing
report_timing_summary global_route

save_stage 10_global_route
