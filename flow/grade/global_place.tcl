# Global placement of the speed grade: the spare base's, with the registers
# behind the partition's input pins kept in the pin strip as well

set count_port_pins 1
source [file dirname [info script]]/../spare/global_place.tcl
