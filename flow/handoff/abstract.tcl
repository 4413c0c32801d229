# Abstract of the top for the chip

source [file dirname [info script]]/../common/settings.tcl
read_libraries SS
read_db $results/12_final.odb

file mkdir $::env(HANDOFF)
write_abstract_lef -bloat_occupied_layers $::env(HANDOFF)/$design.lef
