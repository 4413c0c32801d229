# Global placement and scan stitching

source [file dirname [info script]]/settings.tcl
source $flow_dir/common/scan.tcl
source $flow_dir/common/port_registers.tcl
open_stage 6_scan

if {$port_register_strip > 0} {
  fence_port_registers $port_register_strip
}

# A first pass for wire length gives the locations that the chains follow
set place_density 0.70
global_placement -density $place_density

stitch_scan_chains $scan_plan $scan_first_port

# scan_en gets its own tree once the cells have their final places. Until
# then repair must leave its net alone, and the scan enables' checks are
# left out of the timing, where one net of every flop would rule the net
# weights.
set_dont_touch [get_nets scan_en]
set_disable_timing -from SE -to CLK [get_lib_cells */SDF*]
global_placement -timing_driven -virtual_cts -skip_initial_place -density $place_density

unset_dont_touch [get_nets scan_en]
buffer_scan_enable 16 BUFx4_ASAP7_75t_R BUFx12f_ASAP7_75t_R
global_connect
unset_disable_timing -from SE -to CLK [get_lib_cells */SDF*]

estimate_parasitics -placement
report_timing_summary global_place

save_stage 7_global_place
