# Functional ECO on the routed partition: edits, sweep, placement of the new
# cells, repair of what is new, incremental routing

source [file dirname [info script]]/../common/settings.tcl
source $flow_dir/common/scan.tcl
source $flow_dir/eco/scan_stitch.tcl

# The frozen database is read in place, and the result goes to the ECO's
# folder. The constraints wait until the edits are in, because they name
# registers that only the change adds.
read_libraries {SS FF}
read_db $::env(FROZEN_RESULTS)/12_final.odb
set_wire_values
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
file mkdir $results/reports
set block [ord::get_db_block]

remove_fillers
set chains_before [eco_chain_lengths]

# Frozen state of every cell
set frozen_cells [dict create]
foreach inst [$block getInsts] {
  dict set frozen_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
}

set_routing_adjustments
global_route -start_incremental

# Edits and sweep
source [file dirname [info script]]/odb_edits.tcl
source $::env(ECO_EDITS)
eco_sweep
set edit_cells [llength $eco_new_cells]
puts "ECO: [llength $eco_new_cells] cells added, $eco_swept_cells removed, [dict size $eco_touched_nets] nets touched"

# Placement of the new cells at the centre of what they connect to. Cells
# that meet only other new cells wait for those, pass by pass.
proc eco_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set placed [dict create]
set waiting $eco_new_cells
while {[llength $waiting] > 0} {
  set still {}
  foreach inst $waiting {
    set points {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 40} {
        continue
      }
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour eq $inst} {
          continue
        }
        if {[dict exists $placed $neighbour] || ([$neighbour isPlaced] && [lsearch -exact $eco_new_cells $neighbour] < 0)} {
          lappend points [eco_centre $neighbour]
        }
      }
      foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
      }
    }
    if {[llength $points] == 0} {
      lappend still $inst
      continue
    }
    set x 0
    set y 0
    foreach point $points {
      set x [expr {$x + [lindex $point 0]}]
      set y [expr {$y + [lindex $point 1]}]
    }
    set master [$inst getMaster]
    set x [expr {$x / [llength $points] - [$master getWidth] / 2}]
    set y [expr {$y / [llength $points] - [$master getHeight] / 2}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    dict set placed $inst 1
  }
  if {[llength $still] == [llength $waiting]} {
    error "ECO: [llength $still] new cells connect to nothing placed"
  }
  set waiting $still
}

# Clock of each new register: a leaf of its peers' clock tree within 15 um,
# with the fewest new sinks and then the fewest sinks, else within 30 or
# 60 um, else its nearest peer's leaf. A wider circle is searched while every
# leaf in the narrower one has its three new sinks. Hanging every new register
# on its nearest peer's leaf took one leaf from 50 to 77 sinks, past the clock
# slew limit, and taking only the least loaded leaf put eight of the ring
# segment's floor registers on one leaf, whose slew went to 62 ps.
proc eco_clock_root {net} {
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return $net
    }
    set input [[$driver getInst] findITerm A]
    if {![string match BUF* [[[$driver getInst] getMaster] getName]] || $input eq "NULL"} {
      return $net
    }
    set net [$input getNet]
  }
}

proc eco_key_less {key other} {
  foreach value $key other_value $other {
    if {$value != $other_value} {
      return [expr {$value < $other_value}]
    }
  }
  return 0
}

proc eco_is_register {inst} {
  return [regexp {^(DFF|SDF)} [[$inst getMaster] getName]]
}

set new_sinks_per_leaf 3
set leaf_radii [lmap radius {15 30 60} { ord::microns_to_dbu $radius }]
set frozen_register_clocks {}
foreach inst [$block getInsts] {
  if {[dict exists $frozen_cells [$inst getName]] && [eco_is_register $inst]} {
    set clock [[$inst findITerm CLK] getNet]
    if {$clock ne "NULL"} {
      lappend frozen_register_clocks [concat [eco_centre $inst] [list $clock]]
    }
  }
}

# Leaves of the input ports' first registers take no new sinks. Their arrival
# sets the hold of the port budgets, which the frozen layout meets by about
# 1 ps at sign-off (wr_apron_data to apron_data), and eight new sinks on such
# a leaf made that -6 ps. The search follows the input buffers and the hold
# buffers to the registers' D pins, and leaves out the clock ports themselves.
set clock_roots [dict create]
foreach entry $frozen_register_clocks {
  dict set clock_roots [eco_clock_root [lindex $entry 2]] 1
}
set port_leaves [dict create]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [dict exists $clock_roots $net]} {
    continue
  }
  set nets [list $net]
  for {set depth 0} {$depth < 6 && [llength $nets] > 0} {incr depth} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[eco_is_register $inst]} {
          if {[[$iterm getMTerm] getName] ne "D"} {
            continue
          }
          set clock [[$inst findITerm CLK] getNet]
          if {$clock ne "NULL"} {
            dict set port_leaves $clock 1
          }
        } elseif {[string match BUF* [[$inst getMaster] getName]]} {
          lappend next [[$inst findITerm Y] getNet]
        }
      }
    }
    set nets $next
  }
}
puts "ECO: [dict size $port_leaves] clock leaves of input port registers take no new sinks"

set new_sinks [dict create]
foreach inst $eco_new_registers {
  lassign [eco_centre $inst] x y
  set nearest ""
  set nearest_distance 0
  foreach name [dict get $eco_clock_peers [$inst getName]] {
    set peer [eco_cell $name]
    lassign [eco_centre $peer] px py
    set distance [expr {abs($px - $x) + abs($py - $y)}]
    if {$nearest eq "" || $distance < $nearest_distance} {
      set nearest $peer
      set nearest_distance $distance
    }
  }
  set clock [[$nearest findITerm CLK] getNet]
  set root [eco_clock_root $clock]
  set chosen ""
  foreach radius $leaf_radii {
    set chosen ""
    foreach entry $frozen_register_clocks {
      lassign $entry rx ry leaf
      set distance [expr {abs($rx - $x) + abs($ry - $y)}]
      if {$distance > $radius || [dict exists $port_leaves $leaf]} {
        continue
      }
      set added [expr {[dict exists $new_sinks $leaf] ? [dict get $new_sinks $leaf] : 0}]
      set sinks [expr {[llength [$leaf getITerms]] - 1 - $added}]
      set key [list $added $sinks $distance]
      if {$chosen ne "" && ![eco_key_less $key $best_key]} {
        continue
      }
      if {[eco_clock_root $leaf] ne $root} {
        continue
      }
      set chosen $leaf
      set best_key $key
    }
    if {$chosen ne "" && [lindex $best_key 0] < $new_sinks_per_leaf} {
      break
    }
  }
  if {$chosen ne ""} {
    set best_sinks [expr {[lindex $best_key 0] + [lindex $best_key 1]}]
  }
  if {$chosen eq ""} {
    set chosen $clock
    set best_sinks [expr {[llength [$clock getITerms]] - 1}]
    puts "ECO: no free leaf within [ord::dbu_to_microns [lindex $leaf_radii end]] um of [$inst getName]"
  }
  dict incr new_sinks $chosen
  eco_connect $inst CLK $chosen
  puts "ECO: [$inst getName] clocked from [$chosen getName] ($best_sinks sinks before), near [$nearest getName]"
}
global_connect

set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# Only new cells move: every other cell is locked through legalization,
# repair and the repair after routing, and gets its own status back at the end.
proc eco_lock_old_cells {} {
  global block frozen_cells
  set ::eco_locked {}
  foreach inst [$block getInsts] {
    if {[dict exists $frozen_cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend ::eco_locked $inst
    }
  }
}

proc eco_unlock_old_cells {} {
  foreach inst $::eco_locked {
    $inst setPlacementStatus PLACED
  }
}

eco_lock_old_cells
detailed_placement
check_placement

# Scan chains of the new registers at their legal places, and their scan
# enables, with the scan_en tree's own leaf buffer and fanout. The new leaf
# buffers are legalized in turn.
eco_stitch_registers $eco_new_registers
eco_scan_enable $eco_new_registers 16 BUFx4_ASAP7_75t_R
global_connect
detailed_placement
check_placement

# Repair on the new cells and the nets that the edits touched. Every other
# cell and net is dont_touch, and the scan enable tree's buffers, the new
# leaf buffers among them, stay so afterwards.
set kept_dont_touch [dict create]
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} {
    dict set kept_dont_touch $inst 1
  }
  if {[dict exists $frozen_cells [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
foreach net [$block getNets] {
  if {![dict exists $eco_touched_nets [$net getName]]} {
    $net setDoNotTouch 1
  }
}
estimate_parasitics -placement
report_timing_summary eco_before_repair
repair_setup_and_hold 5
report_timing_summary eco_repaired

# Wires of every net that may have changed go, so that the router takes them anew
foreach net [$block getNets] {
  if {[$net isDoNotTouch] || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

# Routing of the nets that changed
global_route -end_incremental -congestion_report_file $results/reports/eco_congestion.rpt
detailed_route \
  -bottom_routing_layer M2 \
  -top_routing_layer $top_layer \
  -output_drc $results/reports/route_drc.rpt \
  -verbose 1
# The flow's post-route repair sees only new cells and nets, since the rest
# is still dont_touch.
run_hook post_route
eco_unlock_old_cells
foreach inst [$block getInsts] {
  if {![dict exists $kept_dont_touch $inst]} {
    $inst setDoNotTouch 0
  }
}
set rerouted 0
foreach net [$block getNets] {
  if {![$net isDoNotTouch] && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
    incr rerouted
  }
  $net setDoNotTouch 0
}

# Counts against the frozen database
set added 0
set registers 0
set resized 0
set moved 0
set current [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  dict set current $name 1
  if {![dict exists $frozen_cells $name]} {
    incr added
    if {[regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} {
      incr registers
    }
    continue
  }
  lassign [dict get $frozen_cells $name] master location orient status
  if {$master ne [[$inst getMaster] getName]} {
    incr resized
  }
  if {$location ne [$inst getLocation] || $orient ne [$inst getOrient]} {
    incr moved
  }
}
set removed 0
set removed_list [open $results/reports/eco_removed_cells.txt w]
foreach name [lsort [dict keys $frozen_cells]] {
  if {![dict exists $current $name]} {
    incr removed
    puts $removed_list $name
  }
}
close $removed_list
set counts [open $results/reports/eco_counts.txt w]
puts $counts "cells_added $added"
puts $counts "cells_added_by_edits $edit_cells"
puts $counts "cells_removed $removed"
puts $counts "cells_resized $resized"
puts $counts "cells_moved $moved"
puts $counts "nets_rerouted $rerouted"
puts $counts "new_registers $registers"
close $counts

# Chain lengths against the frozen database
set chains_after [eco_chain_lengths]
set chain_report [open $results/reports/eco_chains.txt w]
puts $chain_report "chain clock before after"
set stitched 0
dict for {port after} $chains_after {
  lassign [dict get $chains_before $port] clock before
  puts $chain_report "$port $clock $before [lindex $after 1]"
  incr stitched [expr {[lindex $after 1] - $before}]
}
close $chain_report
if {$stitched != [llength $eco_new_registers]} {
  error "ECO: the chains grew by $stitched flops, not by the [llength $eco_new_registers] new registers"
}

save_stage 11_detail_route
