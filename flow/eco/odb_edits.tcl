# Database edits of a functional ECO, called by the generated edit list

set eco_block [ord::get_db_block]
set eco_db [ord::get_db]
set eco_new_cells {}
set eco_new_registers {}
set eco_clock_peers [dict create]
set eco_touched_nets [dict create]
set eco_lost_loads {}
set eco_dead_drivers {}
set eco_swept_cells 0
set eco_open_nets 0

proc eco_cell {name} {
  set inst [$::eco_block findInst $name]
  if {$inst eq "NULL"} {
    error "ECO: no cell $name in the database"
  }
  return $inst
}

proc eco_touch {net} {
  dict set ::eco_touched_nets [$net getName] $net
}

proc eco_new_net {name} {
  set net [odb::dbNet_create $::eco_block $name]
  $net setSigType SIGNAL
  eco_touch $net
  return $net
}

# A new cell's brackets are escaped as in the names that the netlist reader
# gave the frozen cells; unescaped, a DEF reader takes them for bus indices and
# the names no longer match the extracted parasitics.
proc eco_new_cell {name master_name} {
  set master [$::eco_db findMaster $master_name]
  if {$master eq "NULL"} {
    error "ECO: no master $master_name"
  }
  set stored [string map [list {[} {\[} {]} {\]}] $name]
  set inst [odb::dbInst_create $::eco_block $master $stored]
  lappend ::eco_new_cells $inst
  return $inst
}

# A new register is built as its scan twin, as the frozen flow builds every
# flop, and gets its clock after placement, from the nearest of the registers
# that share its clock in its own part of the hierarchy. A twin behind a data
# inverter would change the edits' output pin, so it is refused.
proc eco_new_register {name master_name peers} {
  lassign [scan_twin $master_name] twin inverted
  if {$twin eq "" || $inverted} {
    error "ECO: new register $name ($master_name) has no scan twin that keeps its output"
  }
  set inst [eco_new_cell $name $twin]
  lappend ::eco_new_registers $inst
  dict set ::eco_clock_peers [$inst getName] $peers
  return $inst
}

proc eco_pin_net {inst_name pin} {
  set iterm [[eco_cell $inst_name] findITerm $pin]
  if {$iterm eq "NULL"} {
    error "ECO: no pin $pin on $inst_name"
  }
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [eco_new_net eco_open_[incr ::eco_open_nets]]
    $iterm connect $net
  }
  return $net
}

proc eco_port_net {port} {
  set bterm [$::eco_block findBTerm $port]
  if {$bterm eq "NULL"} {
    error "ECO: no port $port"
  }
  return [$bterm getNet]
}

proc eco_connect {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "ECO: no pin $pin on [$inst getName]"
  }
  $iterm connect $net
  eco_touch $net
}

proc eco_disconnect {iterm} {
  set net [$iterm getNet]
  if {$net ne "NULL"} {
    $iterm disconnect
    eco_touch $net
    lappend ::eco_lost_loads [$net getName]
  }
}

proc eco_reconnect {inst_name pin net} {
  set iterm [[eco_cell $inst_name] findITerm $pin]
  eco_disconnect $iterm
  $iterm connect $net
  eco_touch $net
}

proc eco_loads {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      incr count
    }
  }
  return $count
}

proc eco_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# An output port takes a buffer from the new cone. Other loads of the port's
# net stay on the old driver, through a net of their own.
proc eco_drive_port {port net} {
  set port_net [eco_port_net $port]
  set old_driver [eco_driver $port_net]
  if {$old_driver ne "NULL"} {
    set kept {}
    foreach iterm [$port_net getITerms] {
      if {![$iterm isOutputSignal]} {
        lappend kept $iterm
      }
    }
    $old_driver disconnect
    if {[llength $kept] > 0} {
      set side [eco_new_net eco_kept_$port]
      $old_driver connect $side
      foreach iterm $kept {
        $iterm disconnect
        $iterm connect $side
      }
    } else {
      lappend ::eco_dead_drivers [[$old_driver getInst] getName]
    }
    eco_touch $port_net
  }
  set buffer [eco_new_cell eco_port_buffer_[llength $::eco_new_cells] BUFx2_ASAP7_75t_R]
  eco_connect $buffer A $net
  eco_connect $buffer Y $port_net
}

# A register that the ECO netlist no longer has leaves its scan chain closed:
# what its output fed now takes its scan input.
proc eco_remove_register {inst_name} {
  set inst [eco_cell $inst_name]
  set scan_in [[$inst findITerm SI] getNet]
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set net [$iterm getNet]
      foreach load [$net getITerms] {
        if {$load ne $iterm && $scan_in ne "NULL"} {
          $load disconnect
          $load connect $scan_in
        }
      }
      eco_touch $net
    }
  }
  foreach iterm [$inst getITerms] {
    eco_disconnect $iterm
  }
  odb::dbInst_destroy $inst
  if {$scan_in ne "NULL"} {
    eco_touch $scan_in
  }
  incr ::eco_swept_cells
}

# Sweep of dead logic. A cell goes only if none of its outputs has a load
# left, and never a register, clock gate, macro, tap, tie in use or a cell of
# the clock tree. Its input nets are then looked at in turn. Cells and nets
# are queued by name, since a net may be gone by the time it comes up.
proc eco_sweepable {inst} {
  if {[lsearch -exact $::eco_new_cells $inst] >= 0} {
    return 0
  }
  set master [$inst getMaster]
  if {[$master getType] ne "CORE"} {
    return 0
  }
  if {[regexp {^(DFF|SDF|ICG|TAP|FILL|DHL|DLL)} [$master getName]]} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    if {[$net getSigType] eq "CLOCK"} {
      return 0
    }
    if {[$iterm isOutputSignal] && [eco_loads $net] > 0} {
      return 0
    }
  }
  return 1
}

proc eco_sweep {} {
  set queue {}
  foreach name $::eco_dead_drivers {
    lappend queue [list cell $name]
  }
  foreach name $::eco_lost_loads {
    lappend queue [list net $name]
  }
  while {[llength $queue] > 0} {
    lassign [lindex $queue 0] kind name
    set queue [lrange $queue 1 end]
    if {$kind eq "cell"} {
      set inst [$::eco_block findInst $name]
    } else {
      set net [$::eco_block findNet $name]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [eco_loads $net] > 0} {
        continue
      }
      set driver [eco_driver $net]
      set inst [expr {$driver eq "NULL" ? "NULL" : [$driver getInst]}]
    }
    if {$inst eq "NULL" || ![eco_sweepable $inst]} {
      continue
    }
    set inputs {}
    set outputs {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      if {[$iterm isOutputSignal]} {
        lappend outputs $net
      } else {
        lappend inputs [$net getName]
      }
    }
    odb::dbInst_destroy $inst
    incr ::eco_swept_cells
    foreach net $outputs {
      if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        dict unset ::eco_touched_nets [$net getName]
        odb::dbNet_destroy $net
      }
    }
    foreach name $inputs {
      eco_touch [$::eco_block findNet $name]
      lappend queue [list net $name]
    }
  }
}
