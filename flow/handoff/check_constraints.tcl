# A written SDC read back without the helper, timed as its source was

source [file dirname [info script]]/../common/settings.tcl
source [file dirname [info script]]/figures.tcl
read_libraries SS
read_db $results/12_final.odb

set handoff $::env(HANDOFF)
set mode $::env(SDC_MODE)
read_sdc $handoff/$design.$mode.sdc
if {[info commands at_mean_arrival] ne ""} {
  error "$design.$mode.sdc brought the helper in"
}
read_spef $results/final.spef

set file [open $handoff/logs/$design.$mode.figures]
set expected [read $file]
close $file
set found [timing_figures]
# Slacks may differ in the last digits that write_sdc rounded off
set differences 0
dict for {name value} $expected {
  set other [expr {[dict exists $found $name] ? [dict get $found $name] : "missing"}]
  if {[string equal -nocase $other $value]} {
    continue
  }
  set numbers [expr {[string is double -strict $value] && [string is double -strict $other]}]
  if {!$numbers || [string match -nocase *inf* $value$other] || abs($value - $other) > 0.01} {
    puts "Differs: $name $value, read back $other"
    incr differences
  }
}
if {$differences} {
  error "$design.$mode.sdc: $differences figures differ from its source"
}
puts "$design.$mode.sdc: [dict size $expected] figures as from its source"
