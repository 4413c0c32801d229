# Synthesis of one level: gatesyn tools/synth.tcl key=value ...

foreach word $argv {
  set at [string first = $word]
  set arg([string range $word 0 [expr {$at - 1}]]) [string range $word [expr {$at + 1}] end]
}
foreach key {blackbox macro_libs sdc_dir} {
  if {![info exists arg($key)]} { set arg($key) {} }
}
set reports $arg(reports)
file mkdir $reports $arg(stages)

set_thread_count $arg(threads)

# libraries: cells first, macros last
foreach lib [concat $arg(libs) $arg(macro_libs)] {
  read_liberty $lib
}
set_dont_use -quiet $arg(dont_use)

# sources
set boxes {}
foreach module $arg(blackbox) {
  lappend boxes -blackbox $module
}
read_rtl -top $arg(top) {*}$boxes {*}$arg(files)

# Registers keep their RTL names and are neither joined nor inverted, so that the
# equivalence and sign-off checks can pair them one to one.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

if {$arg(sdc_dir) ne ""} {
  read_sdc -read_dir $arg(sdc_dir) $arg(sdc)
} else {
  read_sdc $arg(sdc)
}

synthesize -stages $arg(stages)

# reports
report_results > $reports/results.txt
report_cell_usage -flat > $reports/cells.txt
report_wns > $reports/wns.txt
report_checks -path_count 20 -group_path_count 5 -format end > $reports/ends.txt
report_checks -path_count 5 > $reports/paths.txt
report_estimate -path_count 10 > $reports/estimate.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.txt

write_netlist $arg(out)
