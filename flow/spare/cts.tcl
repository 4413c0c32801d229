# Clock trees of the spare base's top: the 1.0 flow's, then each partition's
# clock pin a buffer later

source [file dirname [info script]]/../common/cts.tcl

# The tree balances the column registers against the latest register in
# each partition, as the partition's view gives it, so in the first spare
# top they came 40 ps after the partitions' mean arrival (flat SS), past the
# plan's 30 ps. Flat timing counts the top's output budgets from the block's
# mean arrival, which the partitions hold, and read -6.3 ps on output ports.
# One buffer ahead of each partition's clock pin moves the partitions later.
foreach inst [get_cells -filter "ref_name == drv_stripe"] {
  set name [get_name $inst]
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins [get_pins $name/clk] \
    -buffer_name ${name}_clock_delay -net_name ${name}_clock_delayed
}
detailed_placement
estimate_parasitics -placement
repair_setup_and_hold 10

estimate_parasitics -placement
report_clock_skew -digits 1 > $results/reports/cts_skew.txt
report_timing_summary cts
save_stage 9_cts
