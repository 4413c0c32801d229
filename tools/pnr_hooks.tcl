# laypnr's own steps, called from the layout stages by run_hook

# After detailed routing: mend the router's markers, then repair setup and
# hold on extracted wires, rerouting what changes. A level's routing script
# may keep a setup margin (route_setup_margin).
proc hook_post_route {} {
  global platform results hold_margin top_layer
  set setup_margin [expr {[info exists ::route_setup_margin] ? $::route_setup_margin : 0}]
  finish_route
  repair_routed_timing -rounds 3 \
    -setup_margin $setup_margin \
    -hold_margin $hold_margin \
    -extract_args [list -ext_model_file $platform/rcx_patterns.rules] \
    -route_args [list -bottom_routing_layer M2 -top_routing_layer $top_layer]
  set faults [check_wiring]
  set violations [drt::detailed_route_num_drvs]
  puts "Routing: $faults wiring faults, $violations violations left by the router"
  set file [open $results/reports/route_checks.txt w]
  puts $file "wiring_faults $faults"
  puts $file "router_violations $violations"
  close $file
}

# Final stage: the layout as GDS, with the kit's cell layouts. The banks
# and table memories have an abstract only.
proc hook_final {} {
  global platform results design
  set cells [glob $platform/gds/asap7sc7p5t_28_*_220121a.gds]
  if {$design eq "drv_top"} {
    lappend cells [file dirname $results]/drv_stripe/final.gds
  }
  write_gds -tech $platform/KLayout/asap7.lyt -cells $cells -allow_empty {fakeram.*} $results/final.gds
}
