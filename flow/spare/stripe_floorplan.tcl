# Partition floorplan of the spare base: the outline of release 1.0

source [file dirname [info script]]/../common/settings.tcl

read_libraries SS
read_verilog $::env(NETLIST)
link_design $design

# The chip keeps the 1.0 footprint, so the die is read from that build's
# routed layout, and the core keeps the shared margin inside it. The rows of
# that layout are already cut at the banks, so they can't give the core.
set def [open $::env(OUTLINE_DEF)]
set def_units 0
set die {}
while {[gets $def line] >= 0} {
  regexp {^UNITS DISTANCE MICRONS ([0-9]+)} $line -> def_units
  if {[regexp {^DIEAREA \( ([0-9]+) ([0-9]+) \) \( ([0-9]+) ([0-9]+) \)} $line -> x0 y0 x1 y1]} {
    set die [list $x0 $y0 $x1 $y1]
    break
  }
  if {[string match COMPONENTS* $line]} {
    break
  }
}
close $def
if {$def_units == 0 || $die eq {}} {
  error "Floorplan: no units or die area in $::env(OUTLINE_DEF)"
}
lassign $die x0 y0 x1 y1
if {$x0 != 0 || $y0 != 0} {
  error "Floorplan: the 1.0 die does not start at the origin"
}
set die_width [expr {double($x1) / $def_units}]
set die_height [expr {double($y1) / $def_units}]
set width [expr {$die_width - 2 * $core_margin}]
set height [expr {$die_height - 2 * $core_margin}]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $width}] [expr {$core_margin + $height}]]
source $platform/openRoad/make_tracks.tcl
puts [format "Floorplan: die %.3f x %.3f um from %s" $die_width $die_height $::env(OUTLINE_DEF)]

save_stage 1_floorplan
