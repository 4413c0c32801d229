# Spare cell islands for changes in metal alone

# One island: small gates for logic fixes and a flip-flop, laid in two rows.
# Every input is tied low, every output is left open, and the cells are kept
# from repair and sizing. The flip-flop's clock is tied low too, so it joins
# no clock tree and no chain until a change wires it.
set spare_mix {
  INVx1_ASAP7_75t_R 2
  BUFx2_ASAP7_75t_R 1
  NAND2x1_ASAP7_75t_R 2
  NOR2x1_ASAP7_75t_R 2
  AOI21x1_ASAP7_75t_R 1
  OAI21x1_ASAP7_75t_R 1
  AOI22x1_ASAP7_75t_R 1
  OAI22x1_ASAP7_75t_R 1
  XOR2x1_ASAP7_75t_R 1
  XNOR2x1_ASAP7_75t_R 1
  DFFHQNx1_ASAP7_75t_R 1
}
set spare_tie TIELOx1_ASAP7_75t_R
set spare_ties_per_island 2

# Free standard-cell area as boxes: the core is cut into slabs at every
# edge of a macro's halo, and each slab into the spans between macros.
proc spare_free_boxes {halo} {
  set block [ord::get_db_block]
  set core [ord::get_db_core]
  set blockers {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    lappend blockers [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }

  set edges [list [$core yMin] [$core yMax]]
  foreach blocker $blockers {
    foreach y [list [lindex $blocker 1] [lindex $blocker 3]] {
      if {$y > [$core yMin] && $y < [$core yMax]} {
        lappend edges $y
      }
    }
  }
  set edges [lsort -integer -unique $edges]

  set boxes {}
  for {set i 0} {$i < [llength $edges] - 1} {incr i} {
    set bottom [lindex $edges $i]
    set top [lindex $edges [expr {$i + 1}]]
    set spans [list [list [$core xMin] [$core xMax]]]
    foreach blocker $blockers {
      lassign $blocker bx0 by0 bx1 by1
      if {$by1 <= $bottom || $by0 >= $top} {
        continue
      }
      set cut {}
      foreach span $spans {
        lassign $span sx0 sx1
        if {$bx1 <= $sx0 || $bx0 >= $sx1} {
          lappend cut $span
          continue
        }
        if {$bx0 > $sx0} {
          lappend cut [list $sx0 $bx0]
        }
        if {$bx1 < $sx1} {
          lappend cut [list $bx1 $sx1]
        }
      }
      set spans $cut
    }
    foreach span $spans {
      lappend boxes [list [lindex $span 0] $bottom [lindex $span 1] $top]
    }
  }
  return $boxes
}

# Island centres: each free box gets an even grid at about the pitch, at
# least one island where the box is larger than an island.
proc spare_island_centres {boxes pitch min_width min_height} {
  set centres {}
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    set width [expr {$x1 - $x0}]
    set height [expr {$y1 - $y0}]
    if {$width < $min_width || $height < $min_height} {
      continue
    }
    set columns [expr {max(1, int(round(double($width) / $pitch)))}]
    set rows [expr {max(1, int(round(double($height) / $pitch)))}]
    for {set row 0} {$row < $rows} {incr row} {
      for {set column 0} {$column < $columns} {incr column} {
        lappend centres [list [expr {$x0 + int(($column + 0.5) * $width / $columns)}] \
          [expr {$y0 + int(($row + 0.5) * $height / $rows)}]]
      }
    }
  }
  return [lsort -integer -index 1 [lsort -integer -index 0 $centres]]
}

# Cells of one island, laid left to right in two rows about its centre
proc spare_island {index centre} {
  global spare_mix spare_tie spare_ties_per_island
  set block [ord::get_db_block]
  set db [ord::get_db]
  set row_height [ord::microns_to_dbu 0.27]

  set masters {}
  set row_width 0
  foreach {name count} $spare_mix {
    set master [$db findMaster $name]
    if {$master eq "NULL"} {
      error "Spares: no cell $name"
    }
    for {set k 0} {$k < $count} {incr k} {
      lappend masters [list $master [string tolower [regsub {_ASAP7.*} $name {}]] $k]
      incr row_width [$master getWidth]
    }
  }
  set half [expr {$row_width / 2}]

  set ties {}
  for {set k 0} {$k < $spare_ties_per_island} {incr k} {
    set tie [odb::dbInst_create $block [$db findMaster $spare_tie] spare_${index}_tie_$k]
    set net [odb::dbNet_create $block spare_${index}_low_$k]
    [$tie findITerm L] connect $net
    $tie setDoNotTouch 1
    lappend ties $tie
    lappend masters [list $tie]
  }

  lassign $centre cx cy
  set x [expr {$cx - $half / 2}]
  set y $cy
  set laid 0
  set inputs 0
  set cells {}
  foreach entry $masters {
    if {[llength $entry] == 1} {
      set inst [lindex $entry 0]
    } else {
      lassign $entry master kind k
      set inst [odb::dbInst_create $block $master spare_${index}_${kind}_$k]
      foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] ni {POWER GROUND}} {
          $iterm connect [[[lindex $ties [expr {$inputs % $spare_ties_per_island}]] findITerm L] getNet]
          incr inputs
        }
      }
      $inst setDoNotTouch 1
    }
    if {$laid >= $half && $y == $cy} {
      set x [expr {$cx - $half / 2}]
      set y [expr {$cy + $row_height}]
    }
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr x [[$inst getMaster] getWidth]
    incr laid [[$inst getMaster] getWidth]
    lappend cells $inst
  }
  foreach tie $ties {
    [[$tie findITerm L] getNet] setDoNotTouch 1
  }
  return $cells
}

# Islands over the free area, with a report of the mix, count and area
proc insert_spare_islands {pitch_um halo_um report} {
  set pitch [ord::microns_to_dbu $pitch_um]
  set halo [ord::microns_to_dbu $halo_um]
  set boxes [spare_free_boxes $halo]
  set centres [spare_island_centres $boxes $pitch [ord::microns_to_dbu 8.0] [ord::microns_to_dbu 2.0]]

  set counts [dict create]
  set area 0.0
  set index 0
  foreach centre $centres {
    foreach inst [spare_island $index $centre] {
      set master [$inst getMaster]
      dict incr counts [$master getName]
      set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    }
    incr index
  }

  set file [open $report w]
  puts $file "islands $index"
  puts $file "pitch_um $pitch_um"
  puts $file [format "area_um2 %.2f" $area]
  dict for {name count} $counts {
    puts $file "cell $name $count"
  }
  foreach centre $centres {
    puts $file [format "centre %.3f %.3f" [ord::dbu_to_microns [lindex $centre 0]] [ord::dbu_to_microns [lindex $centre 1]]]
  }
  close $file
  puts [format "Spares: %d islands, %d cells, %.1f um2" $index [tcl::mathop::+ {*}[dict values $counts]] $area]
}
