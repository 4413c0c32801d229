# Symmetric clip in metal alone, on the routed spare base. The vote's
# register keeps -128, and the difference byte is mapped from 8'h80 to 8'h81
# between that register and the result FIFO: ahead of the register the path
# has about 100 ps of slack, too little for three more gates. The registers
# give QN (q = !b), so bit 0 of the byte becomes
#   q0' = q0 & !(q1 & q2 & q3 & q4 & q5 & q6 & !q7)
# for every functional load, while the scan chain keeps the register's own
# output. Each bit reaches the FIFO through buffers and inverters, so the
# gates are built beside the FIFO from the copy of each bit, of the polarity
# they need, that is driven nearest to it. Spare gates are rewired where they
# stand: no cell is added, removed or moved, so only metal and via masks change.

source [file dirname [info script]]/../common/settings.tcl

# The base database is read in place, and the result goes to this build's folder
read_libraries {SS FF}
read_db $::env(BASE_RESULTS)/12_final.odb
set_wire_values
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
file mkdir $results/reports
set block [ord::get_db_block]

# Base state of every cell
set base_cells [dict create]
foreach inst [$block getInsts] {
  dict set base_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# Clip registers of each lane: out_pixel bits 8 to 15 hold the difference
set lanes [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^(.*u_median_vote)\.out_pixel\\?\[([0-9]+)\\?\]} [$inst getName] -> lane bit] && $bit >= 8} {
    dict set lanes $lane [expr {$bit - 8}] $inst
  }
}
if {[dict size $lanes] == 0} {
  error "Metal: no clip registers found"
}
dict for {lane bits} $lanes {
  if {[dict size $bits] != 8} {
    error "Metal: $lane has [dict size $bits] clip registers, not 8"
  }
}

# Spare gates
proc metal_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc metal_mean {points} {
  set x 0
  set y 0
  foreach point $points {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  return [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}

proc metal_distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc metal_is_free {inst} {
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || ![string match spare_*_low_* [$net getName]]} {
      return 0
    }
  }
  return 1
}

# The free spare of a kind nearest to a point, kept from later takes
set taken [dict create]
proc metal_take {master point} {
  global block taken
  lassign $point x y
  set best ""
  set best_distance 0
  foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]] || [[$inst getMaster] getName] ne $master
        || [dict exists $taken $inst] || ![metal_is_free $inst]} {
      continue
    }
    lassign [metal_centre $inst] sx sy
    set distance [expr {abs($sx - $x) + abs($sy - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "Metal: no free $master left"
  }
  dict set taken $best 1
  return $best
}

# Rewiring, with every net that changes kept for the router
set touched [dict create]
# Spares and their tie nets are dont_touch, which is lifted only for the edit
proc metal_wire {inst pin net} {
  global touched
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  if {$old ne "NULL"} {
    dict set touched [$old getName] $old
    set old_kept [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $old_kept
  }
  $iterm connect $net
  $inst setDoNotTouch $kept
  dict set touched [$net getName] $net
}

proc metal_gate {master name point inputs {inst ""}} {
  global block used
  if {$inst eq ""} {
    set inst [metal_take $master $point]
  }
  foreach {pin net} $inputs {
    metal_wire $inst $pin $net
  }
  set net [odb::dbNet_create $block $name]
  metal_wire $inst Y $net
  lappend used [list $inst $name $point]
  return $net
}

set_routing_adjustments
global_route -start_incremental

# Copies of a register's output: each net of its tree of buffers and
# inverters, with its polarity (1 where it carries q), its depth in the tree
# and its driver's place. Scan inputs are not functional loads.
proc metal_copies {register} {
  set copies {}
  set nets [list [list [[$register findITerm QN] getNet] 1 0]]
  while {[llength $nets] > 0} {
    set nets [lassign $nets entry]
    lassign $entry net polarity depth
    set driver [$net getFirstOutput]
    lappend copies [list $net $polarity $depth [metal_centre [$driver getInst]]]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[$iterm isInputSignal] && [regexp {^(BUF|INV)} $master]} {
        lappend nets [list [[$inst findITerm Y] getNet] [expr {[string match INV* $master] ? !$polarity : $polarity}] \
          [expr {$depth + 1}]]
      }
    }
  }
  return $copies
}

# The copy of a polarity nearest to a point, where each stage of the tree
# counts as 40 um of wire, about the delay of an inverter
proc metal_nearest_copy {register polarity point} {
  set best ""
  foreach copy [metal_copies $register] {
    lassign $copy net copy_polarity depth place
    set cost [expr {[metal_distance $place $point] + $depth * [ord::microns_to_dbu 40]}]
    if {$copy_polarity == $polarity && ($best eq "" || $cost < $best_distance)} {
      set best $net
      set best_distance $cost
    }
  }
  if {$best eq ""} {
    error "Metal: [$register getName] has no copy of polarity $polarity"
  }
  return $best
}

proc metal_functional_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "SI"} {
      lappend loads $iterm
    }
  }
  return $loads
}

set used {}
set index 0
dict for {lane bits} $lanes {
  set register [dict get $bits 0]

  # Bit 0 is taken where its tree first branches to more than one functional
  # load: every consumer lies below that net, which must still carry q.
  set q0 [[$register findITerm QN] getNet]
  set polarity 1
  while {1} {
    set loads [metal_functional_loads $q0]
    set master [[[lindex $loads 0] getInst] getMaster]
    if {[llength $loads] != 1 || ![regexp {^(BUF|INV)} [$master getName]]} {
      break
    }
    set q0 [[[[lindex $loads 0] getInst] findITerm Y] getNet]
    if {[string match INV* [$master getName]]} {
      set polarity [expr {!$polarity}]
    }
  }
  if {!$polarity} {
    error "Metal: bit 0 of $lane branches on its inverted copy"
  }
  set points {}
  foreach iterm $loads {
    lappend points [metal_centre [$iterm getInst]]
  }
  set point [metal_mean $points]

  foreach k {1 2 3 4 6} {
    set q($k) [metal_nearest_copy [dict get $bits $k] 1 $point]
  }
  foreach k {5 7} {
    set b($k) [metal_nearest_copy [dict get $bits $k] 0 $point]
  }

  # The gate that drives the loads takes the nearest spare first. The AOI21
  # whose B input stays tied low serves as a NAND2.
  set prefix metal_clip_$index
  set output_gate [metal_take AOI21x1_ASAP7_75t_R $point]
  set not_q12 [metal_gate NAND2x1_ASAP7_75t_R ${prefix}_not_q12 $point [list A $q(1) B $q(2)]]
  set not_q34 [metal_gate NAND2x1_ASAP7_75t_R ${prefix}_not_q34 $point [list A $q(3) B $q(4)]]
  set q1234 [metal_gate NOR2x1_ASAP7_75t_R ${prefix}_q1234 $point [list A $not_q12 B $not_q34]]
  set not_q12346 [metal_gate AOI21x1_ASAP7_75t_R ${prefix}_not_q12346 $point [list A1 $q1234 A2 $q(6)]]
  set q123456 [metal_gate NOR2x1_ASAP7_75t_R ${prefix}_q123456 $point [list A $not_q12346 B $b(5)]]
  set b0 [metal_gate INVx1_ASAP7_75t_R ${prefix}_b0 $point [list A $q0]]
  set new_q0 [metal_gate AOI21x1_ASAP7_75t_R ${prefix}_q0 $point [list A1 $q123456 A2 $b(7) B $b0] $output_gate]

  foreach iterm $loads {
    metal_wire [$iterm getInst] [[$iterm getMTerm] getName] $new_q0
  }
  puts "Metal: $lane rewired after [$q0 getName], [llength $loads] loads moved"
  incr index
}

# A tie net left without a load goes, and its tie cell stays as a spare
foreach name [dict keys $touched] {
  set net [dict get $touched $name]
  if {[string match spare_*_low_* $name] && [llength [$net getITerms]] == 1} {
    set tie [[lindex [$net getITerms] 0] getInst]
    $tie setDoNotTouch 0
    $net setDoNotTouch 0
    [lindex [$net getITerms] 0] disconnect
    $tie setDoNotTouch 1
    dict unset touched $name
    odb::dbNet_destroy $net
  }
}

dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -congestion_report_file $results/reports/metal_congestion.rpt
detailed_route \
  -bottom_routing_layer M2 \
  -top_routing_layer $top_layer \
  -output_drc $results/reports/route_drc.rpt \
  -verbose 1
source $::env(METAL_HOOKS)
metal_route_checks $results/reports/route_checks.txt

# Every base cell as it was, and none added
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $base_cells $name]} {
    error "Metal: cell $name was added"
  }
  if {[dict get $base_cells $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
    error "Metal: cell $name changed master or place"
  }
}
if {[llength [$block getInsts]] != [dict size $base_cells]} {
  error "Metal: [expr {[dict size $base_cells] - [llength [$block getInsts]]}] cells removed"
}

# Spares used, with their distance to the loads that they serve and to the farthest
# pin of what they drive and read
set report [open $results/reports/metal_spares.txt w]
puts $report "spare cell output loads_um farthest_pin_um"
foreach entry $used {
  lassign $entry inst output point
  lassign [metal_centre $inst] x y
  set farthest 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    foreach other [$net getITerms] {
      lassign [metal_centre [$other getInst]] ox oy
      set farthest [expr {max($farthest, abs($ox - $x) + abs($oy - $y))}]
    }
  }
  lassign $point rx ry
  puts $report [format "%s %s %s %.1f %.1f" [$inst getName] [[$inst getMaster] getName] $output \
    [ord::dbu_to_microns [expr {abs($rx - $x) + abs($ry - $y)}]] [ord::dbu_to_microns $farthest]]
}
close $report

set counts [open $results/reports/metal_counts.txt w]
puts $counts "lanes [dict size $lanes]"
puts $counts "spares_used [llength $used]"
puts $counts "nets_rerouted [dict size $touched]"
puts $counts "nets [join [lsort [dict keys $touched]] { }]"
close $counts

save_stage 11_detail_route
