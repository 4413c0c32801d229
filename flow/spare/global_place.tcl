# Global placement of a spare base: the 1.0 flow's placement and chains, then
# the spare islands, which join no chain

source [file dirname [info script]]/../common/global_place.tcl
source $flow_dir/spare/islands.tcl

# About every 20 um, clear of the macros' halos
insert_spare_islands 20.0 $macro_halo $results/reports/spares.txt
global_connect

save_stage 7_global_place
