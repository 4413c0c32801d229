# Timing view of the top at one corner

source [file dirname [info script]]/../common/settings.tcl

# One corner a session: with several loaded, every view would get the slow
# corner's clock-to-output.
set corner [string toupper $::env(CORNER)]
read_libraries $corner
read_db $results/12_final.odb

# The view is written without the ports' driving cells, which would count
# into every arc. The top's constraints set them on every run, so the
# session reads a copy of them without those lines.
set handoff $::env(HANDOFF)
file mkdir $handoff/logs
set source [open $::env(SDC)]
set lines [split [read $source] \n]
close $source
set view_sdc $handoff/logs/${design}_[string tolower $corner].views.sdc
set copy [open $view_sdc w]
puts $copy [join [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\s}] \n]
close $copy

set ::clock_tree_built 1
read_sdc $view_sdc
set_propagated_clock [all_clocks]
read_spef $results/final.spef
write_timing_model -library_name ${design}_[string tolower $corner] \
  $handoff/${design}_[string tolower $corner].lib
