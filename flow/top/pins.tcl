# Top pins

source [file dirname [info script]]/../common/settings.tcl
open_stage 2_macros

# Channels and column from the partitions' places
set micron [[ord::get_db_tech] getDbUnitsPerMicron]
set west {}
set east {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "drv_stripe"} {
    set box [$inst getBBox]
    set edges [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {[$inst getOrient] eq "R0"} {
      lappend west $edges
    } else {
      lappend east $edges
    }
  }
}
proc channel {stack} {
  set boxes [lsort -integer -index 1 $stack]
  return [list [lindex $boxes 0 3] [lindex $boxes 1 1]]
}
proc span {range} {
  global micron
  lassign $range low high
  return [format "%.3f-%.3f" [expr {double($low) / $micron}] [expr {double($high) / $micron}]]
}

# Pixel streams at the mouth of the west channel, detector and shift streams
# at the east channel, clocks, resets, ring and scan under the column
set_io_pin_constraint -pin_names [get_ports pix_*] -region left:[span [channel $west]]
set_io_pin_constraint -pin_names [get_ports {det_* shift_*}] -region right:[span [channel $east]]
set_io_pin_constraint -pin_names [get_ports {clk ring_* rst_n scan_*}] \
  -region bottom:[span [list [lindex $west 0 2] [lindex $east 0 0]]]

# The west mouth holds 264 pins on about 440 tracks of M4 and M6
place_pins -hor_layers $horizontal_pin_layers -ver_layers $vertical_pin_layers \
  -min_distance 1 -min_distance_in_tracks

save_stage 3_pins
