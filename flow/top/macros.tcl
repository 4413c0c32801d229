# Partition and table placement

source [file dirname [info script]]/../common/settings.tcl
open_stage 1_floorplan

# Places from the die and the margin of the floorplan. The partitions' pins
# sit on M4 and M6 tracks only if their origins are on a multiple of
# 0.192 um, and the core's corner is snapped to the rows, which leaves them
# a little outside it: they are placed in the database, where the macro
# placer would refuse them.
set micron [[ord::get_db_tech] getDbUnitsPerMicron]
set die [[ord::get_db_block] getDieArea]
set track_step 0.192
set margin [expr {ceil($core_margin / $track_step) * $track_step}]
set left $margin
set bottom $margin
set right [expr {double([$die xMax]) / $micron - $margin}]
set top [expr {double([$die yMax]) / $micron - $margin}]

proc place_block {name x y orientation} {
  global micron
  set inst [[ord::get_db_block] findInst $name]
  $inst setOrient $orientation
  $inst setLocation [expr {round($x * $micron)}] [expr {round($y * $micron)}]
  $inst setPlacementStatus LOCKED
}

set partitions {}
set tables {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq "drv_stripe"} {
    lappend partitions [list [regexp -all -inline {[0-9]+} [$inst getName]] [$inst getName] $master]
  } elseif {[$master isBlock]} {
    lappend tables [list [$inst getName] $master]
  }
}

# Partitions 0 and 1 stack on the west, 2 and 3 on the east as mirrored
# copies. The order runs round the column (south-west, north-west,
# north-east, south-east), as the configuration ring does, so that it ends
# at ring_sdo on the south edge.
set slots {{west south R0} {west north R0} {east north MY} {east south MY}}
foreach item [lsort -dictionary -index 0 $partitions] slot $slots {
  lassign $slot side level orientation
  set master [lindex $item 2]
  set width [expr {double([$master getWidth]) / $micron}]
  set height [expr {double([$master getHeight]) / $micron}]
  set x [expr {$side eq "west" ? $left : $right - $width}]
  set y [expr {$level eq "south" ? $bottom : $top - $height}]
  place_block [lindex $item 1] $x $y $orientation
}

# Tables at the north end of the column, in its middle, with their pins
# facing the strip of rows on the east. Their pins sit on M4 tracks.
set core [ord::get_db_core]
set column_west [expr {$left + double([[lindex $partitions 0 2] getWidth]) / $micron}]
set column_east [expr {$right - double([[lindex $partitions 0 2] getWidth]) / $micron}]
set table_master [lindex $tables 0 1]
set x [expr {($column_west + $column_east - double([$table_master getWidth]) / $micron) / 2}]
set x [expr {round($x / $track_step) * $track_step}]
set y [expr {double([$core yMax]) / $micron}]
foreach item [lsort -dictionary -index 0 $tables] {
  set height [expr {double([[lindex $item 1] getHeight]) / $micron}]
  # a micron of slack, since placement snaps the macro up to its own grid
  set y [expr {floor(($y - $height - 1.0) / 0.048) * 0.048}]
  place_block [lindex $item 0] $x $y MY
}

save_stage 2_macros
