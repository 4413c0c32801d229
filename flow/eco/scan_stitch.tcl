# Scan chains of the ECO: new registers are stitched into the frozen chains

# Scan inputs and scan_out ports that a net reaches through buffers and
# inverters alone, by cell or port name
proc eco_scan_followers {net} {
  set found {}
  set pending [list $net]
  while {[llength $pending] > 0} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    if {$net eq "NULL"} {
      continue
    }
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found [$bterm getName]
      }
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SI"} {
        lappend found [$inst getName]
      } elseif {$pin eq "A" && [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
        lappend pending [[$inst findITerm Y] getNet]
      }
    }
  }
  return $found
}

# Clock and flop count of every chain, from scan_in[i] to scan_out[i]
proc eco_chain_lengths {} {
  set block [ord::get_db_block]
  set limit [llength [$block getInsts]]
  set lengths [dict create]
  for {set port 0} {[$block findBTerm scan_in\[$port\]] ne "NULL"} {incr port} {
    set clock ""
    set flops 0
    set followers [eco_scan_followers [[$block findBTerm scan_in\[$port\]] getNet]]
    while {[llength $followers] == 1 && [$block findInst [lindex $followers 0]] ne "NULL" && $flops < $limit} {
      set inst [$block findInst [lindex $followers 0]]
      if {$clock eq ""} {
        set clock [clock_source [$inst findITerm CLK]]
      }
      incr flops
      set followers [eco_scan_followers [[$inst findITerm QN] getNet]]
    }
    if {[llength $followers] != 1 || [lindex $followers 0] ne "scan_out\[$port\]"} {
      error "ECO: chain $port breaks after $flops flops (next: [lrange $followers 0 3])"
    }
    dict set lengths $port [list $clock $flops]
  }
  return $lengths
}

proc eco_register_clock {inst} {
  set iterm [$inst findITerm CLK]
  set net [$iterm getNet]
  if {![dict exists $::eco_clock_ports $net]} {
    dict set ::eco_clock_ports $net [clock_source $iterm]
  }
  return [dict get $::eco_clock_ports $net]
}

proc eco_distance {x1 y1 x2 y2} {
  return [expr {abs($x1 - $x2) + abs($y1 - $y2)}]
}

# Each new register goes into the link of a chain of its own clock where it
# adds the least wire: between a stitched flop and the cell that drives that
# flop's scan input. Chain ends stay where they are.
proc eco_stitch_registers {registers} {
  set block [ord::get_db_block]
  set ::eco_clock_ports [dict create]
  set links {}
  foreach inst [$block getInsts] {
    set scan_in [$inst findITerm SI]
    if {$scan_in eq "NULL" || [$scan_in getNet] eq "NULL"} {
      continue
    }
    set driver [net_driver [$scan_in getNet]]
    if {$driver eq "NULL"} {
      continue
    }
    lappend links [list $inst [eco_register_clock $inst] {*}[center $inst] {*}[center [$driver getInst]]]
  }

  set micron [ord::microns_to_dbu 1]
  foreach inst $registers {
    set clock [eco_register_clock $inst]
    lassign [center $inst] x y
    set best -1
    set index 0
    foreach link $links {
      lassign $link flop link_clock flop_x flop_y driver_x driver_y
      if {$link_clock eq $clock} {
        set added [expr {[eco_distance $x $y $driver_x $driver_y] + [eco_distance $x $y $flop_x $flop_y]
                         - [eco_distance $driver_x $driver_y $flop_x $flop_y]}]
        if {$best < 0 || $added < $best_added} {
          set best $index
          set best_added $added
        }
      }
      incr index
    }
    if {$best < 0} {
      error "ECO: no chain on clock '$clock' for [$inst getName]"
    }

    lassign [lindex $links $best] flop link_clock flop_x flop_y driver_x driver_y
    set flop_scan_in [$flop findITerm SI]
    set net [$flop_scan_in getNet]
    $flop_scan_in disconnect
    eco_connect $inst SI $net
    set output [[$inst findITerm QN] getNet]
    if {$output eq "NULL"} {
      set output [eco_new_net [$inst getName]_scan_out]
      eco_connect $inst QN $output
    }
    $flop_scan_in connect $output
    eco_touch $output
    lset links $best [list $flop $link_clock $flop_x $flop_y $x $y]
    lappend links [list $inst $clock $x $y $driver_x $driver_y]
    puts "ECO: [$inst getName] stitched on $clock before [$flop getName], [format %.1f [expr {double($best_added) / $micron}]] um added"
  }
}

# Scan enables of the new registers: groups of the nearest registers, of
# even size and at most fanout each, get a leaf buffer of their own, hung on
# the nearest net of the scan_en tree above the leaves that still has room.
proc eco_scan_enable {registers fanout master} {
  set block [ord::get_db_block]
  set trunks {}
  set pending [list [[$block findBTerm scan_en] getNet]]
  while {[llength $pending] > 0} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    set loads 0
    set buffers 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      incr loads
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "A" && [regexp {^BUF} [[$inst getMaster] getName]]} {
        incr buffers
        lappend pending [[$inst findITerm Y] getNet]
      }
    }
    set driver [net_driver $net]
    if {$buffers > 0 && $driver ne "NULL"} {
      lappend trunks [list $net $loads {*}[center [$driver getInst]]]
    }
  }

  set waiting {}
  foreach inst $registers {
    lappend waiting [concat [center $inst] [list $inst]]
  }
  set waiting [lsort -integer -index 0 $waiting]
  set groups [expr {([llength $waiting] + $fanout - 1) / $fanout}]
  set size [expr {([llength $waiting] + $groups - 1) / $groups}]
  set group_index 0
  while {[llength $waiting] > 0} {
    lassign [lindex $waiting 0] seed_x seed_y
    set keyed {}
    foreach item $waiting {
      lassign $item x y
      lappend keyed [list [eco_distance $x $y $seed_x $seed_y] {*}$item]
    }
    set keyed [lsort -integer -index 0 $keyed]
    set group [lrange $keyed 0 [expr {$size - 1}]]
    set waiting {}
    foreach item [lrange $keyed $size end] {
      lappend waiting [lrange $item 1 end]
    }
    set waiting [lsort -integer -index 0 $waiting]

    set name eco_scan_enable_$group_index
    set buffer [eco_new_cell ${name}_buffer $master]
    set net [eco_new_net $name]
    eco_connect $buffer Y $net
    set sum_x 0
    set sum_y 0
    foreach item $group {
      lassign $item distance x y inst
      eco_connect $inst SE $net
      incr sum_x $x
      incr sum_y $y
    }
    set x [expr {$sum_x / [llength $group]}]
    set y [expr {$sum_y / [llength $group]}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED

    set best -1
    set index 0
    foreach trunk $trunks {
      lassign $trunk trunk_net loads trunk_x trunk_y
      if {$loads < $fanout && ($best < 0 || [eco_distance $x $y $trunk_x $trunk_y] < $best_distance)} {
        set best $index
        set best_distance [eco_distance $x $y $trunk_x $trunk_y]
      }
      incr index
    }
    if {$best < 0} {
      error "ECO: the scan_en tree has no net with room for $name"
    }
    lassign [lindex $trunks $best] trunk_net loads trunk_x trunk_y
    eco_connect $buffer A $trunk_net
    $buffer setDoNotTouch 1
    lset trunks $best 1 [expr {$loads + 1}]
    puts "ECO: $name drives [llength $group] scan enables from [$trunk_net getName] ($loads loads before)"
    incr group_index
  }
}
