# Partition power grid: M1 to M6, with the M6 straps as supply pins

source [file dirname [info script]]/../common/settings.tcl
source $flow_dir/common/grid.tcl
open_stage 4_taps

cell_grid $supply_pin_layer
pdngen

save_stage 5_pdn
