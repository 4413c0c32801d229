# Constraints of one mode, written out with the helper's results resolved

source [file dirname [info script]]/../common/settings.tcl
source [file dirname [info script]]/figures.tcl

# The slow corner alone: with several corners loaded, write_sdc names the slow
# library in each driving cell, and a session of another corner cannot read
# that. The helper picks the reference register of the port delays there.
read_libraries SS
read_db $results/12_final.odb

set mode $::env(SDC_MODE)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_spef $results/final.spef

set handoff $::env(HANDOFF)
file mkdir $handoff/logs
write_sdc -compatible -digits 6 $handoff/$design.$mode.sdc
set file [open $handoff/logs/$design.$mode.figures w]
puts $file [timing_figures]
close $file
