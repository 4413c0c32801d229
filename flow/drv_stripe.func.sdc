# drv_stripe partition constraints (ps, fF)
source /opt/signoff/sdc.tcl

# Sign-off sets SDC_MODE to func or shift; synthesis and layout leave it unset and
# get the functional clocks with scan_en free.
set sdc_mode flow
if {[info exists ::env(SDC_MODE)]} {
  set sdc_mode $::env(SDC_MODE)
}

# clocks
if {$sdc_mode eq "shift"} {
  set clk_period 10000.0
  set ring_period 10000.0
} else {
  set clk_period 740.7
  set ring_period 5000.0
}
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# Until the tree is built the clocks get no latency, so that synthesis counts port
# budgets from the registers' clock, as sign-off does, and not from the clock pin.
if {$sdc_mode eq "flow" && !([info exists ::clock_tree_built] && $::clock_tree_built)} {
  set_clock_latency 0 [all_clocks]
}

# Crossings and asynchronous inputs are bounded to one functional clk period, the
# shorter of the two, without clock latency.
set crossing_bound 740.7

# clk and ring_clk have no phase relation. Their crossings stay timed (-allow_paths)
# so that the bounds below apply.
set_clock_groups -asynchronous -allow_paths -name ring_crossing -group clk -group ring_clk

# derates; the bank SRAMs have a typical view only
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# mode
if {$sdc_mode eq "shift"} {
  # Shift mode: scan_en is held high, every chain shifts.
  set_case_analysis 1 [get_ports scan_en]
} elseif {$sdc_mode eq "func"} {
  # Functional mode: scan_en is held low, as the specification requires.
  set_case_analysis 0 [get_ports scan_en]
}

# Drivers and loads. Timing views for the top are written with SDC_VIEWS=1: the
# driving cell would otherwise be counted into every arc of the view.
if {![info exists ::env(SDC_VIEWS)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {clk ring_clk}]
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
}
set_load 4 [all_outputs]

# Port budgets count from the partition's mean clock arrival. An input may arrive
# 400 ps after it and an output must leave by 250 ps after it; in shift mode every
# port has 30% of the shift period.
set clk_edge [at_mean_arrival clk]
set ring_edge [at_mean_arrival ring_clk]

proc port_delay {way edge max ports {min 0}} {
  set_${way}_delay {*}$edge -max $max $ports
  set_${way}_delay {*}$edge -min $min $ports
}

if {$sdc_mode eq "shift"} {
  set input_budget [expr {0.3 * $clk_period}]
  set output_budget [expr {0.3 * $clk_period}]
  set ring_budget [expr {0.3 * $ring_period}]
} else {
  set input_budget 400
  set output_budget [expr {$clk_period - 250}]
  set ring_budget 2200
}

# top to partition
port_delay input $clk_edge $input_budget [get_ports {wr_valid wr_data* wr_apron_* line_go solve_* res_ready}]
port_delay output $clk_edge $output_budget [get_ports {wr_ready peak_* res_valid res_data*}]

# configuration ring segment
port_delay input $ring_edge $ring_budget [get_ports {ring_sdi ring_shift ring_update}]
# ring_sdo drives the next partition's ring_sdi with no register between, so it
# must leave between 100 ps and 1 ns after the mean ring_clk arrival. Against the
# next partition's 2.2 ns input budget, that leaves the top 1.2 ns for the wire and
# the two partitions' clock difference, and 100 ps of clock difference for hold.
port_delay output $ring_edge [expr {$ring_period - 1000}] [get_ports ring_sdo] -100

# scan: chains 0 to 2 in the clk domain, chain 3 in the ring domain
foreach {edge period chains} [list $clk_edge $clk_period {0 1 2} $ring_edge $ring_period {3}] {
  set share [expr {0.3 * $period}]
  port_delay input $edge $share [get_ports [lmap chain $chains { string cat "scan_in\[$chain\]" }]]
  port_delay output $edge $share [get_ports [lmap chain $chains { string cat "scan_out\[$chain\]" }]]
}
port_delay input $clk_edge [expr {0.3 * $clk_period}] [get_ports scan_en]
if {$sdc_mode eq "flow"} {
  # scan_en is static in functional mode and changes only between shift cycles of
  # 10 ns. Where the layout leaves it free, its paths to both domains are bounded by
  # what a shift cycle leaves after the 30% budget, not timed to the next clk edge.
  set_max_delay 7000 -ignore_clock_latency -from [get_ports scan_en]
}

# The reset pins are asynchronous and reach only the first stages of the reset
# synchronizers.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
# No hold check on an asynchronous reset pin.
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# Ring segment handshake. The request toggle lands on a clk-domain synchronizer and
# the acknowledge toggle on a ring-domain one. The segment's held configuration is
# the reserved floor field, which nothing reads, so no register of it is left.
set request_stage [get_pins *u_request_sync.first_stage*/D]
set acknowledge_stage [get_pins *u_acknowledge_sync.first_stage*/D]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks ring_clk] -to $request_stage
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk] -to $acknowledge_stage
# The held status stays still until the next transfer, and the ring side loads it
# only after the synchronized acknowledge.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_cells *u_segment.status_held*] -to [get_clocks ring_clk]
# Hold is not checked across the handshake: each receiving register is a first
# synchronizer stage or waits for one.
set_false_path -hold -from [get_clocks ring_clk] -to $request_stage
set_false_path -hold -from [get_clocks clk] -to $acknowledge_stage
set_false_path -hold -from [get_cells *u_segment.status_held*] -to [get_clocks ring_clk]
