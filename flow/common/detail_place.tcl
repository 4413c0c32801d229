# Repair and detailed placement

source [file dirname [info script]]/settings.tcl
open_stage 7_global_place

# Every input that switches gets its own buffer at the pin, so that the
# logic behind it sees one known load and driver.
buffer_ports -inputs

estimate_parasitics -placement
repair_design

# Setup repair on the placed wires, before the clock tree, so that the
# placed slack is judged on a repaired netlist as the tree step will see it
repair_timing -setup -setup_margin 10 -max_passes 100

detailed_placement
improve_placement
check_placement

estimate_parasitics -placement
report_timing_summary detail_place

save_stage 8_detail_place
write_def $results/place.def
