# Scan insertion by database edits

# Scan twin of a flip-flop, and whether its data input must be inverted.
# Every scan flop of the kit drives QN only. DFFHQx4 and DFFLQx4 drive Q, so
# their twin gets an inverter in front of D and still holds the same value.
proc scan_twin {master_name} {
  if {[regexp {^DFF([HL])QN(x[0-9]+)(_ASAP7_75t_\w+)$} $master_name -> edge size suffix]} {
    return [list SDF$edge$size$suffix 0]
  }
  if {[regexp {^DFF([HL])Qx4(_ASAP7_75t_\w+)$} $master_name -> edge suffix]} {
    return [list SDF${edge}x4$suffix 1]
  }
  return {}
}

proc is_scan_flop {inst} {
  return [expr {[$inst findITerm SI] ne "NULL"}]
}

proc move_connection {from to} {
  set net [$from getNet]
  if {$net ne "NULL"} {
    $from disconnect
    $to connect $net
  }
}

proc swap_scan_flops {} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set scan_enable [[$block findBTerm scan_en] getNet]
  set swapped 0
  set inverted 0
  foreach inst [$block getInsts] {
    set twin [scan_twin [[$inst getMaster] getName]]
    if {$twin eq {}} {
      continue
    }
    lassign $twin twin_name invert
    set name [$inst getName]
    set scan [odb::dbInst_create $block [$db findMaster $twin_name] ${name}_scan]
    move_connection [$inst findITerm CLK] [$scan findITerm CLK]
    if {$invert} {
      regexp {_ASAP7_75t_\w+$} $twin_name suffix
      set inverter [odb::dbInst_create $block [$db findMaster INVx2$suffix] ${name}_data_inverter]
      move_connection [$inst findITerm D] [$inverter findITerm A]
      set data [odb::dbNet_create $block ${name}_data_inverted]
      [$inverter findITerm Y] connect $data
      [$scan findITerm D] connect $data
      move_connection [$inst findITerm Q] [$scan findITerm QN]
      incr inverted
    } else {
      move_connection [$inst findITerm D] [$scan findITerm D]
      move_connection [$inst findITerm QN] [$scan findITerm QN]
    }
    [$scan findITerm SE] connect $scan_enable
    odb::dbInst_destroy $inst
    $scan rename $name
    incr swapped
  }
  puts "Scan: $swapped flip-flops swapped for scan flops, $inverted of them behind a data inverter"
}

# Clock port that reaches a clock pin through buffers, inverters and gates
proc clock_source {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver NULL
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# First stage of a synchronizer: the wrapper's register, or any flop whose
# data comes straight from a flop of the other clock.
proc is_first_stage {inst} {
  if {[string match *first_stage* [$inst getName]]} {
    return 1
  }
  set net [[$inst findITerm D] getNet]
  if {$net eq "NULL"} {
    return 0
  }
  set clock [clock_source [$inst findITerm CLK]]
  foreach iterm [$net getITerms] {
    set source [$iterm getInst]
    if {[$iterm isOutputSignal] && [$source findITerm CLK] ne "NULL" &&
        [clock_source [$source findITerm CLK]] ne $clock} {
      return 1
    }
  }
  return 0
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "Scan: port $name is missing"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block ${name}_net]
    $bterm connect $net
  }
  return $net
}

# Driver of a net, or NULL
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Removes a cell whose outputs drive nothing, then its drivers that end so too
proc prune {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$iterm isOutputSignal]} {
      if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} {
        return
      }
    } else {
      lappend inputs $net
    }
  }
  odb::dbInst_destroy $inst
  foreach net $inputs {
    set driver [net_driver $net]
    if {$driver ne "NULL"} {
      prune [$driver getInst]
    }
  }
}

# Frees an output port from the constant that the netlist drives it with:
# a tie cell, possibly behind buffers or inverters.
proc free_output_port {name} {
  set net [port_net $name]
  set driver [net_driver $net]
  if {$driver ne "NULL"} {
    for {set iterm $driver} {1} {set iterm [net_driver [[[$iterm getInst] findITerm A] getNet]]} {
      set master [[[$iterm getInst] getMaster] getName]
      if {[string match TIE* $master]} {
        break
      }
      if {![regexp {^(BUF|INV|HB)} $master] || [[$iterm getInst] findITerm A] eq "NULL"} {
        error "Scan: $name is driven by logic ([[$iterm getInst] getName]), not by a constant"
      }
    }
    $driver disconnect
    prune [$driver getInst]
  }
  return $net
}

# Location order: a path up and down strips of rows, strips taken west to east
proc serpentine {flops strip} {
  set keyed {}
  foreach inst $flops {
    lassign [center $inst] x y
    set column [expr {$x / $strip}]
    set along [expr {$column % 2 ? -$y : $y}]
    lappend keyed [list $column $along $inst]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

# Stitches chains by location. The plan pairs each clock port with the number
# of chains it gets; chains take consecutive scan_in and scan_out bits from
# first_port on, in the order of the plan.
proc stitch_scan_chains {plan first_port} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set strip [expr {int(10.0 * [[ord::get_db_tech] getDbUnitsPerMicron])}]
  set domains [dict create]
  foreach inst [$block getInsts] {
    if {[is_scan_flop $inst]} {
      dict lappend domains [clock_source [$inst findITerm CLK]] $inst
    }
  }
  foreach clock [dict keys $domains] {
    if {![dict exists $plan $clock]} {
      error "Scan: [llength [dict get $domains $clock]] scan flops on clock '$clock', which has no chain"
    }
  }

  # Each chain takes a band of rows across the whole width, so that one of
  # its ends lies at the east or west edge, wherever the pins are.
  set port $first_port
  dict for {clock count} $plan {
    set keyed {}
    foreach inst [dict get $domains $clock] {
      lappend keyed [list [lindex [center $inst] 1] $inst]
    }
    set flops {}
    foreach item [lsort -integer -index 0 $keyed] {
      lappend flops [lindex $item 1]
    }
    set total [llength $flops]
    for {set chain 0} {$chain < $count} {incr chain} {
      set first [expr {$chain * $total / $count}]
      set last [expr {($chain + 1) * $total / $count - 1}]
      set members [serpentine [lrange $flops $first $last] $strip]

      # the chain ends at the flop nearest its scan_out pin
      set pin_box [[$block findBTerm scan_out\[$port\]] getBBox]
      set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
      set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
      lassign [center [lindex $members 0]] head_x head_y
      lassign [center [lindex $members end]] tail_x tail_y
      if {abs($head_x - $pin_x) + abs($head_y - $pin_y) < abs($tail_x - $pin_x) + abs($tail_y - $pin_y)} {
        set members [lreverse $members]
      }

      # a chain never ends on a synchronizer's first stage
      set end [expr {[llength $members] - 1}]
      for {set index $end} {$index > 0 && [is_first_stage [lindex $members $index]]} {incr index -1} {}
      set tail [lindex $members $index]
      set members [lreplace $members $index $index]
      lappend members $tail

      set previous [port_net scan_in\[$port\]]
      foreach inst $members {
        [$inst findITerm SI] connect $previous
        set output [$inst findITerm QN]
        set previous [$output getNet]
        if {$previous eq "NULL"} {
          set previous [odb::dbNet_create $block [$inst getName]_scan_out]
          $output connect $previous
        }
      }
      regexp {_ASAP7_75t_\w+$} [[$tail getMaster] getName] suffix
      set buffer [odb::dbInst_create $block [$db findMaster BUFx2$suffix] scan_out_buffer_$port]
      [$buffer findITerm A] connect $previous
      [$buffer findITerm Y] connect [free_output_port scan_out\[$port\]]
      puts "Scan: chain $port on $clock, [llength $members] flops"
      incr port
    }
  }
}

# Buffer tree for scan_en: sinks are grouped by location, fanout at most per
# buffer, level by level up to one root buffer that the port drives. The
# buffers are kept from later repair so that the tree stays as built.
proc buffer_scan_enable {fanout leaf_master trunk_master} {
  set block [ord::get_db_block]
  set root [port_net scan_en]
  set sinks [$root getITerms]
  set level 0
  set buffers {}
  while {[llength $sinks] > 1} {
    set master [[ord::get_db] findMaster [expr {$level == 0 ? $leaf_master : $trunk_master}]]
    set groups [expr {([llength $sinks] + $fanout - 1) / $fanout}]
    set columns [expr {int(ceil(sqrt($groups)))}]
    set keyed {}
    foreach iterm $sinks {
      lappend keyed [concat [center [$iterm getInst]] $iterm]
    }
    set keyed [lsort -integer -index 0 $keyed]
    set per_column [expr {($groups + $columns - 1) / $columns * $fanout}]
    set next {}
    for {set start 0} {$start < [llength $keyed]} {incr start $per_column} {
      set column [lsort -integer -index 1 [lrange $keyed $start [expr {$start + $per_column - 1}]]]
      for {set offset 0} {$offset < [llength $column]} {incr offset $fanout} {
        set group [lrange $column $offset [expr {$offset + $fanout - 1}]]
        set name scan_enable_${level}_[llength $next]
        set buffer [odb::dbInst_create $block $master ${name}_buffer]
        set net [odb::dbNet_create $block $name]
        [$buffer findITerm Y] connect $net
        set sum_x 0
        set sum_y 0
        foreach item $group {
          lassign $item x y iterm
          $iterm disconnect
          $iterm connect $net
          incr sum_x $x
          incr sum_y $y
        }
        $buffer setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
        $buffer setPlacementStatus PLACED
        lappend next [$buffer findITerm A]
        lappend buffers [$buffer getName]
      }
    }
    set sinks $next
    incr level
  }
  [lindex $sinks 0] connect $root
  set_dont_touch [get_cells $buffers]
  puts "Scan: scan_en tree of [llength $buffers] buffers in $level levels"
}
