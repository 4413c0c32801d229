# Global placement of the speed grade's top: the spare base's, with the
# registers of the detector and shift ports kept in the east channel's mouth.
# At 666.6 ps a detector output register 180 um from its pin missed the
# 330 ps output budget, and det_ready missed its fanout to the output
# registers by 102 ps. The pixel side stays free: kept at the west edge, its
# ready registers pulled the valid inputs away from the data registers that
# they enable. With the port registers alone in the strip, the second entry
# of the detector's skid buffer stayed outside, and its data and the
# buffer's input crossed the strip's west end side by side, where global
# routing overflowed. The whole buffer now goes in the strip.
set edge_register_width 60
set edge_register_sides east
set edge_register_units {east u_pack.u_output}
source [file dirname [info script]]/../spare/global_place.tcl
