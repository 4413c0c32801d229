# Fillers, extraction and the final views of a level

source [file dirname [info script]]/settings.tcl
open_stage 11_detail_route {SS FF}

# Each threshold flavor has its own implant, so gaps take fillers of every one
set fillers {}
foreach flavor $flavors {
  lappend fillers FILLER_ASAP7_75t_$flavor FILLERxp5_ASAP7_75t_$flavor
}
filler_placement $fillers
global_connect
check_placement

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/final.spef
read_spef $results/final.spef
report_timing_summary final
report_checks -path_delay min -corner FF -group_path_count 10 -sort_by_slack > $results/reports/final_hold_paths.txt
report_worst_slack -min -digits 1 > $results/reports/final_hold.txt

save_stage 12_final
write_def $results/final.def
# The netlist leaves out fillers and taps, which hold no logic
write_verilog -remove_cells [concat $fillers TAPCELL_ASAP7_75t_R] $results/final.v
run_hook final

# Figures that CI holds the layout to
proc count_unrouted_nets {} {
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set terms [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
    if {$terms >= 2 && [$net getWire] eq "NULL"} {
      incr count
    }
  }
  return $count
}

proc count_open_supply_pins {} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        incr count
      }
    }
  }
  return $count
}

# The reset pins are bounded by set_max_delay alone, with no clock, so the
# first stages of their synchronizers, and the partitions' reset pins at the
# top, count as constrained here.
sta::with_output_to_variable setup_check { check_setup -verbose -unconstrained_endpoints }
set reset_endpoints {*_reset_*.first_stage*/D u_reset_*.first_stage*/D */rst_n */ring_rst_n}
set unconstrained 0
foreach line [split $setup_check \n] {
  set name [string trim $line]
  if {$name eq "" || [string match *unconstrained* $name] || [string index $name 0] eq "\["} {
    continue
  }
  set reset 0
  foreach pattern $reset_endpoints {
    if {[string match $pattern $name]} {
      set reset 1
    }
  }
  if {!$reset} {
    puts "Unconstrained: $name"
    incr unconstrained
  }
}
set grid_faults 0
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    puts "Grid: $net: $message"
    incr grid_faults
  }
}
set figures [open $results/reports/final_checks.txt w]
puts $figures "setup_slack_ps [sta::format_time [sta::worst_slack_cmd max] 1]"
puts $figures "hold_slack_ps [sta::format_time [sta::worst_slack_cmd min] 1]"
puts $figures "unconstrained_endpoints $unconstrained"
puts $figures "unrouted_nets [count_unrouted_nets]"
puts $figures "open_supply_pins [count_open_supply_pins]"
puts $figures "grid_faults $grid_faults"
close $figures
