# Pins of a spare base level: the 1.0 layout's own pin shapes

source [file dirname [info script]]/../common/settings.tcl
open_stage 2_macros

# The chip keeps the 1.0 footprint, so each signal pin takes the shape that
# it has in that build's routed layout. Supply pins come from the grid.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set micron [$tech getDbUnitsPerMicron]
set def [open $::env(OUTLINE_DEF)]
set def_units 0
set in_pins 0
set placed 0
while {[gets $def line] >= 0} {
  regexp {^UNITS DISTANCE MICRONS ([0-9]+)} $line -> def_units
  if {[string match "PINS *" $line]} {
    set in_pins 1
    continue
  }
  if {!$in_pins} {
    continue
  }
  if {[string match "END PINS*" $line]} {
    break
  }
  if {[regexp {^\s*- (\S+) \+ NET} $line -> name]} {
    set signal [expr {![string match "*+ SPECIAL*" $line]}]
    set box {}
    continue
  }
  if {!$signal} {
    continue
  }
  if {[regexp {\+ LAYER (\S+) \( (-?[0-9]+) (-?[0-9]+) \) \( (-?[0-9]+) (-?[0-9]+) \)} $line -> layer x0 y0 x1 y1]} {
    if {$box ne {}} {
      error "Pins: $name has more than one shape"
    }
    set box [list $layer $x0 $y0 $x1 $y1]
  }
  if {[regexp {\+ (PLACED|FIXED) \( (-?[0-9]+) (-?[0-9]+) \) (\S+)} $line -> status x y orientation]} {
    if {$orientation ne "N" || $box eq {}} {
      error "Pins: $name is not an upright placed shape"
    }
    set bterm [$block findBTerm [string map {\\ {}} $name]]
    if {$bterm eq "NULL"} {
      error "Pins: $name is not a port of $design"
    }
    lassign $box layer x0 y0 x1 y1
    set scale [expr {double($micron) / $def_units}]
    set pin [odb::dbBPin_create $bterm]
    odb::dbBox_create $pin [$tech findLayer $layer] \
      [expr {round(($x + $x0) * $scale)}] [expr {round(($y + $y0) * $scale)}] \
      [expr {round(($x + $x1) * $scale)}] [expr {round(($y + $y1) * $scale)}]
    $pin setPlacementStatus PLACED
    incr placed
  }
}
close $def

set missing {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && [llength [$bterm getBPins]] == 0} {
    lappend missing [$bterm getName]
  }
}
if {[llength $missing] > 0} {
  error "Pins: [llength $missing] ports have no 1.0 pin, such as [lindex $missing 0]"
}
puts "Pins: $placed pins from $::env(OUTLINE_DEF)"

save_stage 3_pins
