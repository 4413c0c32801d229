# Bank placement

source [file dirname [info script]]/../common/settings.tcl
open_stage 1_floorplan

# Banks by die and bank index, as their instance names carry them
set banks {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend banks [list [regexp -all -inline {[0-9]+} [$inst getName]] [$inst getName] $inst]
  }
}
set banks [lsort -dictionary -index 0 $banks]

# Die d takes the d-th column pair from the west. Banks 0 and 1 (even lines)
# sit on the north edge and banks 2 and 3 (odd lines) on the south edge, word
# parity 0 on the west of its pair. Each pair faces its shared channel (the
# west bank mirrored), and neighbouring pairs stand back to back, so no row
# narrower than a channel is left beside a bank.
set micron [[ord::get_db_tech] getDbUnitsPerMicron]
set core [ord::get_db_core]
set width [expr {double([$core dx]) / $micron}]
set height [expr {double([$core dy]) / $micron}]
set left [expr {double([$core xMin]) / $micron}]
set bottom [expr {double([$core yMin]) / $micron}]
set bank_master [[lindex $banks 0 2] getMaster]
set bank_width [expr {double([$bank_master getWidth]) / $micron}]
set bank_height [expr {double([$bank_master getHeight]) / $micron}]
set gap [expr {floor(($width - 8 * $bank_width) / 5 / 0.054) * 0.054}]

# The banks' pins sit on M4 tracks (0.048 um), which leaves a bank less
# than a row from its core edge.
set track 0.048
set index 0
foreach item $banks {
  set die [expr {$index / 4}]
  set bank [expr {$index % 4}]
  set pair_x [expr {$die * (2 * $bank_width + $gap)}]
  if {$bank % 2 == 0} {
    set x $pair_x
    set orientation MY
  } else {
    set x [expr {$pair_x + $bank_width + $gap}]
    set orientation R0
  }
  if {$bank < 2} {
    set y [expr {floor(($bottom + $height - $bank_height) / $track) * $track}]
  } else {
    set y [expr {ceil($bottom / $track) * $track}]
  }
  place_macro -macro_name [lindex $item 1] -location [list [expr {$left + $x}] $y] \
    -orientation $orientation -exact
  incr index
}

save_stage 2_macros
