# Flat timing of drv_top with its partitions, one corner and one mode a session

set top_netlist $::env(FLAT_TOP_NETLIST)
set stripe_netlist $::env(FLAT_STRIPE_NETLIST)
set top_spef $::env(FLAT_TOP_SPEF)
set stripe_spef $::env(FLAT_STRIPE_SPEF)
set sdc $::env(FLAT_SDC)
set corner $::env(FLAT_CORNER)
set mode $::env(SDC_MODE)
set reports $::env(FLAT_REPORTS)
foreach file [list $top_netlist $stripe_netlist $top_spef $stripe_spef $sdc] {
  if {![file readable $file]} {
    error "flat timing: $file is missing"
  }
}
if {$corner ni {SS TT FF}} {
  error "flat timing: FLAT_CORNER must be SS, TT or FF, not $corner"
}
if {$mode ni {func shift}} {
  error "flat timing: SDC_MODE must be func or shift, not $mode"
}
file mkdir $reports

# Libraries of the corner
# No LEF is read, so the design is linked from Liberty and the partition
# netlist alone. Its abstract view must stay out, or it would replace the
# partition's own netlist. The SRAM has a typical view only.
set library_folder $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach flavor {RVT LVT SLVT} {
  read_liberty $library_folder/asap7sc7p5t_AO_${flavor}_${corner}_nldm_211120.lib.gz
  read_liberty $library_folder/asap7sc7p5t_INVBUF_${flavor}_${corner}_nldm_220122.lib.gz
  read_liberty $library_folder/asap7sc7p5t_OA_${flavor}_${corner}_nldm_211120.lib.gz
  read_liberty $library_folder/asap7sc7p5t_SEQ_${flavor}_${corner}_nldm_220123.lib
  read_liberty $library_folder/asap7sc7p5t_SIMPLE_${flavor}_${corner}_nldm_211120.lib.gz
}
read_liberty $library_folder/fakeram_256x64.lib

# Netlists of both levels
read_verilog $top_netlist
read_verilog $stripe_netlist
link_design -hier drv_top
set partitions [get_cells -filter "ref_name == drv_stripe" *]
if {[llength $partitions] == 0} {
  error "flat timing: no drv_stripe instance in $top_netlist"
}
set partition_names [lmap partition $partitions { get_full_name $partition }]
puts "flat timing: $corner $mode, partitions $partition_names"

# Parasitics
# The top's SPEF holds its own nets up to the partition pins. Each partition
# instance gets the partition's SPEF below its own pins.
read_spef $top_spef
foreach name $partition_names {
  read_spef -path $name $stripe_spef
}
report_parasitic_annotation -report_unannotated > $reports/parasitics.txt

# Tie cells and outputs left open get no parasitics, a few hundred drivers in
# all. A SPEF of the wrong level or layout leaves far more without.
sta::with_output_to_variable text { report_parasitic_annotation }
if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated]} {
  error "flat timing: no parasitic annotation report"
}
set cell_count [llength [get_cells -hierarchical *]]
puts "flat timing: $unannotated drivers without parasitics, $cell_count cells"
if {$unannotated > 0.01 * $cell_count} {
  error "flat timing: over 1% of the drivers have no parasitics, so a SPEF does not fit its netlist"
}

# Constraints
# With the tree built, the SDC counts port budgets from the mean arrival of
# the whole block's registers. flat_timing tells the top's constraints that
# this mean is the block's own.
set ::clock_tree_built 1
set ::flat_timing 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# Setup and hold
set summary {}
foreach {check side} {setup max hold min} {
  sta::with_output_to_variable text { report_worst_slack -$side -digits 1 }
  set worst [lindex $text end]
  sta::with_output_to_variable text { report_tns -$side -digits 1 }
  set total [lindex $text end]
  if {![string is double -strict $worst] || ![string is double -strict $total]} {
    error "flat timing: no $check slack found"
  }
  dict set summary $check [list $worst $total]
  report_checks -path_delay $side -group_path_count 20 -sort_by_slack -fields {slew cap fanout} -digits 1 \
    > $reports/${check}_paths.txt
  puts "worst $check endpoints"
  report_checks -path_delay $side -group_path_count 10 -sort_by_slack -format end -digits 1
}

# Clock arrival at every register and SRAM clock pin
# Clock gates are no registers here, so only their leaves are counted. A
# register's latency is the arrival of its active source edge at its clock
# pin, less the edge time, late and early, for the clock check.
set sinks [open $reports/clock_sinks.txt w]
puts $sinks "# corner $corner mode $mode"
puts $sinks "# clock edge group pin early_ps late_ps"
foreach clock [all_clocks] {
  set clock_name [get_name $clock]
  set edge_time(rise) 0.0
  set edge_time(fall) [expr {[get_property $clock period] / 2.0}]
  foreach edge {rise fall} mark {^ v} {
    foreach pin [all_registers -${edge}_clock $clock -clock_pins] {
      set pin_name [get_full_name $pin]
      sta::with_output_to_variable text { report_arrival -digits 2 $pin }
      set pattern "\\($clock_name \\$mark\\) r (\\S+):(\\S+) f (\\S+):(\\S+)"
      if {![regexp $pattern $text -> rise_early rise_late fall_early fall_late]} {
        error "flat timing: no arrival of $clock_name at $pin_name"
      }
      if {$rise_late ne "---"} {
        set early $rise_early
        set late $rise_late
      } else {
        set early $fall_early
        set late $fall_late
      }
      set group top
      set slash [string first / $pin_name]
      if {$slash > 0 && [string range $pin_name 0 $slash-1] in $partition_names} {
        set group [string range $pin_name 0 $slash-1]
      }
      puts $sinks [format "%s %s %s %s %.2f %.2f" $clock_name $edge $group $pin_name \
        [expr {$early - $edge_time($edge)}] [expr {$late - $edge_time($edge)}]]
    }
  }
}
close $sinks

# Result
set file [open $reports/summary.txt w]
set failed 0
dict for {check figures} $summary {
  lassign $figures worst total
  set line [format "%s %s %-5s worst %8.1f ps  total %10.1f ps" $corner $mode $check $worst $total]
  if {$worst < 0} {
    append line "  FAIL"
    set failed 1
  }
  puts $file $line
  puts $line
}
close $file
if {$failed} {
  puts "flat timing: negative slack at $corner in $mode mode"
  exit 1
}
