# Scan flops

source [file dirname [info script]]/settings.tcl
source $flow_dir/common/scan.tcl
open_stage 5_pdn

swap_scan_flops
global_connect

save_stage 6_scan
write_def $results/floorplan.def
