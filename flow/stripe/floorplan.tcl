# Partition floorplan: the frozen outline and the banks

source [file dirname [info script]]/../common/settings.tcl
source $flow_dir/common/scan.tcl

read_libraries SS
read_verilog $::env(NETLIST)
link_design $design

# Cell area as placement will start: every flop already in its scan twin
set db [ord::get_db]
set micron [[ord::get_db_tech] getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
set macro_width 0.0
set macro_height 0.0
set macro_count 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_width [expr {double([$master getWidth]) / $micron}]
    set macro_height [expr {double([$master getHeight]) / $micron}]
    set macro_area [expr {$macro_area + $macro_width * $macro_height}]
    incr macro_count
    continue
  }
  set twin [scan_twin [$master getName]]
  if {$twin ne {}} {
    set master [$db findMaster [lindex $twin 0]]
  }
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
}
if {$macro_count != 16} {
  error "Floorplan: $macro_count macros, expected the 16 banks"
}

# Outline, frozen with the RTL: a core of 244.674 x 127.980 um. It was sized
# from the synthesis of the frozen RTL, so that the core held the cells at the
# target utilization beside the banks (A = cell_area / utilization +
# macro_area) and the top came out at top_aspect round its column. Later RTL
# changes keep it, and the utilization at start moves instead.
set width 244.674
set height 127.980

# Two rows of eight banks, their columns leaving five equal gaps: four
# channels between facing pins and the strip along the pin edge.
set band [expr {$height - 2 * $macro_height}]
set gap [expr {($width - 8 * $macro_width) / 5}]
set free_area [expr {$width * $height - $macro_area}]
puts [format "Floorplan: cells %.1f um2, banks %.1f um2, core %.3f x %.3f um" \
  $cell_area $macro_area $width $height]
puts [format "Floorplan: utilization %.1f %%, central band %.2f um, channels %.2f um" \
  [expr {100.0 * $cell_area / $free_area}] $band $gap]
if {$band < $band_height || $gap < $band_height} {
  error [format "Floorplan: %.1f um band or %.1f um channels below %.1f um" $band $gap $band_height]
}

# The grid's rails stop short of the die edge, since the router makes a
# supply pin of every grid shape that reaches it.
set die_width [expr {$width + 2 * $core_margin}]
set die_height [expr {$height + 2 * $core_margin}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $width}] [expr {$core_margin + $height}]]
source $platform/openRoad/make_tracks.tcl

save_stage 1_floorplan
