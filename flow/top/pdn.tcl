# Top power grid: the cell grid, M7 to M9 over all, and the partitions' pins

source [file dirname [info script]]/../common/settings.tcl
source $flow_dir/common/grid.tcl
open_stage 4_taps

# The M9 straps are the block's supply pins, where the chip's bumps land
cell_grid M9

# Via arrays between M6 and M7 and between M8 and M9 keep the cut pitches
# that the rule deck needs; the default arrays are too dense.
add_pdn_stripe -grid core -layer M7 -width 0.544 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid core -layer M8 -width 1.6 -pitch 5.4 -offset 2.7
add_pdn_stripe -grid core -layer M9 -width 1.6 -pitch 5.4 -offset 2.7
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.08
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.08
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Partitions: their M6 supply pins meet the M7 straps
define_pdn_grid -macro -cells drv_stripe -name partitions
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.08

pdngen

# Bumps: rows 25 um apart, the rails taking turns, so that each rail lies on
# a 50 um square pitch. The array is centred on the die, which brings both
# rails within 36 um of every edge. Sign-off feeds each net at points on its
# M9 straps under the 16 um pads.
set micron [[ord::get_db_tech] getDbUnitsPerMicron]
set die [[ord::get_db_block] getDieArea]
set pitch [expr {50 * $micron}]
set row_pitch [expr {$pitch / 2}]
set pad [expr {8 * $micron}]
set columns [expr {([$die dx] - 2 * $pad) / $pitch + 1}]
set rows [expr {([$die dy] - 2 * $pad) / $row_pitch + 1}]
set first_x [expr {[$die xMin] + ([$die dx] - ($columns - 1) * $pitch) / 2}]
set first_y [expr {[$die yMin] + ([$die dy] - ($rows - 1) * $row_pitch) / 2}]

set straps {VDD {} VSS {}}
foreach net {VDD VSS} {
  foreach wire [[[ord::get_db_block] findNet $net] getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
        dict lappend straps $net [list [expr {([$box xMin] + [$box xMax]) / 2}] [$box yMin] [$box yMax]]
      }
    }
  }
}

set points {VDD {} VSS {}}
for {set row 0} {$row < $rows} {incr row} {
  set net [expr {$row % 2 == 0 ? "VDD" : "VSS"}]
  set y [expr {$first_y + $row * $row_pitch}]
  for {set column 0} {$column < $columns} {incr column} {
    set x [expr {$first_x + $column * $pitch}]
    foreach strap [dict get $straps $net] {
      lassign $strap strap_x low high
      if {abs($strap_x - $x) <= $pad && $low <= $y && $y <= $high} {
        dict lappend points $net [format {["M9", %.3f, %.3f]} [expr {double($strap_x) / $micron}] [expr {double($y) / $micron}]]
      }
    }
  }
}

set sources [open $results/power_sources.toml w]
puts $sources "# Feed points of the bumps, as layer, x and y in um"
puts $sources {[power]}
foreach net {VDD VSS} {
  puts $sources "sources.$net = \[\n  [join [dict get $points $net] ",\n  "],\n\]"
  puts "Bumps: [llength [dict get $points $net]] feed points on $net"
}
close $sources

save_stage 5_pdn
