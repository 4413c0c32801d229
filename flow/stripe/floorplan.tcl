# Partition floorplan: outline from the synthesized area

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

# Outline
# The core holds the cells at the target utilization beside the banks:
#   A = cell_area / utilization + macro_area.
# The top stacks two partitions with a channel between them on each side of
# its column, and must come out at top_aspect, so with m the core margin
#   2 (W + 2 m) + column_width = top_aspect (2 (H + 2 m) + channel_height),
# which with A = W H gives a quadratic in H.
set core_area [expr {$cell_area / $stripe_utilization + $macro_area}]
set shape [expr {$top_aspect * $channel_height - $column_width + 4 * $core_margin * ($top_aspect - 1)}]
set height [expr {(-$shape + sqrt($shape * $shape + 16.0 * $top_aspect * $core_area)) / (4.0 * $top_aspect)}]

# The height is a whole number of rows and the width of sites. Of the two
# heights either side, the one that leaves the top's column nearest its
# plan wins, as long as the column still holds a table.
set height_step 0.27
set site_width 0.054
set best {}
foreach rounded [list [expr {floor($height / $height_step)}] [expr {ceil($height / $height_step)}]] {
  set candidate [expr {$rounded * $height_step}]
  set candidate_width [expr {ceil($core_area / $candidate / $site_width) * $site_width}]
  set column [expr {$top_aspect * (2 * ($candidate + 2 * $core_margin) + $channel_height)
                    - 2 * ($candidate_width + 2 * $core_margin)}]
  set miss [expr {abs($column - $column_width)}]
  if {$column >= $column_min && ($best eq {} || $miss < [lindex $best 0])} {
    set best [list $miss $candidate $candidate_width]
  }
}
if {$best eq {}} {
  error "Floorplan: no partition height leaves the top a column of $column_min um"
}
lassign $best miss height width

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
