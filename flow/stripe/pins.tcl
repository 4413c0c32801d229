# Partition pins

source [file dirname [info script]]/../common/settings.tcl
open_stage 2_macros

# Every port sits on the east edge. The east partitions of the top are
# mirrored copies, so that edge faces the top's column in all four.
set_io_pin_constraint -direction input -region right:*
set_io_pin_constraint -direction output -region right:*
place_pins -hor_layers $pin_layers -ver_layers M5

save_stage 3_pins
