# Detailed routing of the tops: the common steps, with a tighter output
# budget and the input buffers set between opening the stage and the repair
# after routing

source [file dirname [info script]]/../common/settings.tcl
open_stage 10_global_route {SS FF}

# The chip counts the detector and shift outputs' 330 ps from the block's
# mean clock arrival, which the partitions' earlier clocks pull ahead of the
# top's own mean. On the routed frozen top the worst of these outputs read
# +27.1 ps in the top's view and -2.2 ps in flat timing, so the repair after
# routing holds them to 40 ps less than their budget, which leaves flat
# timing some 8 ps. The SDC keeps the plain budget for sign-off. A level
# whose SDC keeps its own margin sets route_output_margin to 0.
if {![info exists route_output_margin]} {
  set route_output_margin 40
}
if {$route_output_margin > 0} {
  set_output_delay {*}[at_mean_arrival clk] -max [expr {330 + $route_output_margin}] \
    [get_ports {det_valid det_data* shift_valid shift_data*}]
}

# Inputs left without a buffer at the pin get one. The setup repair at
# placement removes buffers, and now and then an input's own; on the speed
# grade's top it left ring_shift driving an AND gate.
set block [ord::get_db_block]
set port_buffers 0
foreach port [all_inputs -no_clocks] {
  set net [[$block findBTerm [get_full_name $port]] getNet]
  if {$net eq "NULL" || [$net isDoNotTouch]} {
    continue
  }
  set bare 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} {
      set bare 1
    }
  }
  if {$bare} {
    insert_buffer -net [$net getName] -buffer_cell BUFx2_ASAP7_75t_R -buffer_name port_buffer
    incr port_buffers
  }
}
if {$port_buffers > 0} {
  puts "Inputs: $port_buffers port buffers inserted"
  detailed_placement
  check_placement
}

set_routing_adjustments
global_route

detailed_route \
  -bottom_routing_layer M2 \
  -top_routing_layer $top_layer \
  -output_drc $results/reports/route_drc.rpt \
  -verbose 1
run_hook post_route

save_stage 11_detail_route
