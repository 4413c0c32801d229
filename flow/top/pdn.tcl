# Top power grid: the cell grid, M7 to M9 over all, and the partitions' pins

source [file dirname [info script]]/../common/settings.tcl
source $flow_dir/common/grid.tcl
open_stage 4_taps

# The M9 straps are the block's supply pins, where the chip's bumps land
cell_grid M9

# Via arrays between M6 and M7 and between M8 and M9 keep the cut pitches
# that the rule deck needs; the default arrays are too dense.
add_pdn_stripe -grid core -layer M7 -width 0.544 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid core -layer M8 -width 1.6 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid core -layer M9 -width 1.6 -pitch 10.8 -offset 2.7
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.08
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.08
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Partitions: their M6 supply pins meet the M7 straps
define_pdn_grid -macro -cells drv_stripe -name partitions
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.08

pdngen

# Bumps: each rail on a 50 um pitch, the two rails offset by half a pitch
# both ways. Sign-off feeds each net at points on its M9 straps under the
# 16 um pads.
set micron [[ord::get_db_tech] getDbUnitsPerMicron]
set die [[ord::get_db_block] getDieArea]
set pitch [expr {50 * $micron}]
set pad [expr {8 * $micron}]
set sources [open $results/power_sources.toml w]
puts $sources "# Feed points of the bumps, as layer, x and y in um"
puts $sources {[power]}
foreach net {VDD VSS} offset {25 50} {
  set straps {}
  foreach wire [[[ord::get_db_block] findNet $net] getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
        lappend straps [list [expr {([$box xMin] + [$box xMax]) / 2}] [$box yMin] [$box yMax]]
      }
    }
  }
  set points {}
  for {set y [expr {$offset * $micron}]} {$y + $pad <= [$die yMax]} {incr y $pitch} {
    for {set x [expr {$offset * $micron}]} {$x + $pad <= [$die xMax]} {incr x $pitch} {
      foreach strap $straps {
        lassign $strap strap_x low high
        if {abs($strap_x - $x) <= $pad && $low <= $y && $y <= $high} {
          lappend points [format {["M9", %.3f, %.3f]} [expr {double($strap_x) / $micron}] [expr {double($y) / $micron}]]
        }
      }
    }
  }
  puts $sources "sources.$net = \[\n  [join $points ",\n  "],\n\]"
  puts "Bumps: [llength $points] feed points on $net"
}
close $sources

save_stage 5_pdn
