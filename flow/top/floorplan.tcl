# Top floorplan: two stacks of partitions either side of a column

source [file dirname [info script]]/../common/settings.tcl

read_libraries SS
read_verilog $::env(NETLIST)
link_design $design

set micron [[ord::get_db_tech] getDbUnitsPerMicron]
set partitions {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "drv_stripe"} {
    lappend partitions $inst
  }
}
if {[llength $partitions] != 4} {
  error "Floorplan: [llength $partitions] partitions, expected 4"
}
set stripe [[lindex $partitions 0] getMaster]
set stripe_width [expr {double([$stripe getWidth]) / $micron}]
set stripe_height [expr {double([$stripe getHeight]) / $micron}]

# Outline
# The partitions' pins lie on M4 and M6 tracks, so each partition's origin
# is on a multiple of 0.192 um; the margin and the channel are rounded to it.
set track_step 0.192
set margin [expr {ceil($core_margin / $track_step) * $track_step}]
set north_y [expr {floor(($margin + $stripe_height + $channel_height) / $track_step) * $track_step}]
set die_height [expr {$north_y + $stripe_height + $margin}]
set die_width [expr {round($top_aspect * $die_height / 0.054) * 0.054}]
set column [expr {$die_width - 2 * ($margin + $stripe_width)}]

if {$column < $column_min} {
  error [format "Floorplan: column of %.2f um is too narrow for the tables" $column]
}

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
source $platform/openRoad/make_tracks.tcl

puts [format "Floorplan: die %.3f x %.3f um, partitions %.3f x %.3f um" \
  $die_width $die_height $stripe_width $stripe_height]
puts [format "Floorplan: column %.3f um, channels %.3f um" \
  $column [expr {$north_y - $margin - $stripe_height}]]

save_stage 1_floorplan
