# Port registers in a strip along the pin edge

# Pins of a net as the strip counts them. Releases 1.0 and 1.1 counted the
# instance pins alone, which leaves out an input's own port, so their strips
# hold output registers only. The speed grade sets count_port_pins.
proc strip_net_pins {net} {
  set pins [llength [$net getITerms]]
  if {[info exists ::count_port_pins]} {
    incr pins [llength [$net getBTerms]]
  }
  return $pins
}

# Register behind a pin: the flop whose output drives an output port, or
# whose data input an input port reaches, through buffers and inverters.
proc port_register {net way} {
  for {set depth 0} {$depth < 4} {incr depth} {
    set next NULL
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {$way eq "output" && [$iterm isOutputSignal]} {
        if {[$inst findITerm CLK] ne "NULL"} {
          return $inst
        }
        if {[regexp {^(BUF|INV|HB)} $master]} {
          set next [[$inst findITerm A] getNet]
        }
      } elseif {$way eq "input" && ![$iterm isOutputSignal]} {
        if {$pin eq "D" && [$inst findITerm CLK] ne "NULL" && [strip_net_pins $net] == 2} {
          return $inst
        }
        if {[regexp {^(BUF|INV|HB)} $master] && [strip_net_pins $net] == 2} {
          set next [[$inst findITerm Y] getNet]
        }
      }
    }
    if {$next eq "NULL"} {
      return NULL
    }
    set net $next
  }
  return NULL
}

# Keeps every port register within width microns of the east edge of the
# core, where the pins are. Other cells may share the strip.
proc fence_port_registers {width} {
  set block [ord::get_db_block]
  set micron [[ord::get_db_tech] getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set region [odb::dbRegion_create $block port_registers]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [expr {[$core xMax] - int($width * $micron)}] [$core yMin] [$core xMax] [$core yMax]
  set group [odb::dbGroup_create $region port_registers]
  set count 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [string match scan_* [$bterm getName]]} {
      continue
    }
    set register [port_register $net [string tolower [$bterm getIoType]]]
    if {$register ne "NULL" && [$register getGroup] eq "NULL"} {
      $group addInst $register
      incr count
    }
  }
  puts "Ports: $count port registers kept within $width um of the pin edge"
}
