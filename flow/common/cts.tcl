# Clock trees, then setup and hold repair at the slow and fast corners

source [file dirname [info script]]/settings.tcl
open_stage 8_detail_place {SS FF}

# Clock wires are estimated on M5, which the trees mostly use; the kit's
# default clock resistance is that of a far thinner layer.
set_wire_rc -clock -layer M5

# LVT buffers keep the insertion short. The skew bound leaves room inside
# the 60 ps of the partition for the routed wires and for the tolerance of
# port registers against the mean arrival.
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
clock_tree_synthesis \
  -buf_list $clock_buffers \
  -root_buf BUFx24_ASAP7_75t_L \
  -max_skew $clock_skew_target \
  -max_slew $clock_slew_target
file mkdir $results/reports
report_cts -out_file $results/reports/cts.txt

# Port budgets now count from the tree's mean arrival
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
unset_dont_use $dont_use_before_tree

estimate_parasitics -placement
repair_setup_and_hold 10

estimate_parasitics -placement
report_clock_skew -digits 1 > $results/reports/cts_skew.txt
report_timing_summary cts

save_stage 9_cts
