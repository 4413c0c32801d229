# Worst setup path of each unit on a stage's database, for the speed grade's
# trial record. A unit is the endpoint's instance path without generate
# indices, cut at UNIT_DEPTH levels (three by default).

source [file dirname [info script]]/../common/settings.tcl
set stage $::env(STAGE)
open_stage $stage [expr {[scan $stage %d] >= 9 ? {SS FF} : {SS}}]
estimate_parasitics -placement

set depth [expr {[info exists ::env(UNIT_DEPTH)] ? $::env(UNIT_DEPTH) : 3}]
set limit [expr {[info exists ::env(SLACK_LIMIT)] ? $::env(SLACK_LIMIT) : 50}]
set ends [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
  -slack_max $limit]

set units {}
foreach end $ends {
  set pin [get_full_name [get_property $end endpoint]]
  set start [get_full_name [get_property $end startpoint]]
  set slack [get_property $end slack]
  set parts [split [regsub -all {\[[0-9]+\]} $pin {}] .]
  if {[llength $parts] > 1} {
    set unit [join [lrange $parts 0 [expr {min($depth, [llength $parts] - 1) - 1}]] .]
  } else {
    set unit "(ports)"
  }
  if {![dict exists $units $unit]} {
    dict set units $unit [list $slack 0 0 $start $pin]
  }
  lassign [dict get $units $unit] worst failing near first last
  if {$slack < 0} {
    incr failing
  } else {
    incr near
  }
  if {$slack < $worst} {
    dict set units $unit [list $slack $failing $near $start $pin]
  } else {
    dict set units $unit [list $worst $failing $near $first $last]
  }
}

set report [open $results/reports/${stage}_units.txt w]
puts $report [format "%-34s %9s %7s %7s  %s" unit "worst ps" failing "<${limit}ps" "worst path"]
foreach unit [lsort -command {apply {{a b} {
  upvar units units
  expr {[lindex [dict get $units $a] 0] < [lindex [dict get $units $b] 0] ? -1 : 1}
}}} [dict keys $units]] {
  lassign [dict get $units $unit] worst failing near start pin
  puts $report [format "%-34s %9.1f %7d %7d  %s -> %s" $unit $worst $failing $near $start $pin]
}
close $report
puts "Units: [dict size $units] with endpoints under $limit ps, in $results/reports/${stage}_units.txt"
