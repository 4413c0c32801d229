# The router's own steps for a change in metal alone: no repair, since that
# would resize or add cells

proc metal_route_checks {report} {
  finish_route
  set faults [check_wiring]
  set violations [drt::detailed_route_num_drvs]
  puts "Routing: $faults wiring faults, $violations violations left by the router"
  set file [open $report w]
  puts $file "wiring_faults $faults"
  puts $file "router_violations $violations"
  close $file
}
