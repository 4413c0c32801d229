# Layout settings shared by both levels

set design $::env(DESIGN)
set results $::env(RESULTS)
set flow_dir [file dirname [file dirname [file normalize [info script]]]]
set platform $::env(FLOW_HOME)/platforms/asap7
source $flow_dir/common/floorplan.tcl
source $flow_dir/[dict get {drv_stripe stripe drv_top top} $design]/config.tcl

# Cell libraries
# Every threshold flavor is read, so that the netlist links whatever mix
# synthesis chose. Repair is kept off the cells below. SLVT is kept out until
# the clock tree is built, and then serves the paths that the tree's skew and
# derates push over.
set flavors {R L SL}
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DFFASRHQN*}
set dont_use_before_tree {*_ASAP7_75t_SL}

proc liberty_files {corner} {
  global platform flavors design
  set folder $platform/lib/NLDM
  set files {}
  foreach flavor $flavors {
    lappend files \
      $folder/asap7sc7p5t_AO_${flavor}VT_${corner}_nldm_211120.lib.gz \
      $folder/asap7sc7p5t_INVBUF_${flavor}VT_${corner}_nldm_220122.lib.gz \
      $folder/asap7sc7p5t_OA_${flavor}VT_${corner}_nldm_211120.lib.gz \
      $folder/asap7sc7p5t_SEQ_${flavor}VT_${corner}_nldm_220123.lib \
      $folder/asap7sc7p5t_SIMPLE_${flavor}VT_${corner}_nldm_211120.lib.gz
  }
  lappend files $folder/fakeram_256x64.lib
  if {$design eq "drv_top"} {
    lappend files $::env(STRIPE_VIEWS)/drv_stripe_[string tolower $corner].lib
  }
  return $files
}

# One corner, or several from the clock tree on: the slow one for setup and
# the fast one for hold.
proc read_libraries {corners} {
  global platform flavors design
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach flavor $flavors {
    read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
  }
  read_lef $platform/lef/fakeram_256x64.lef
  if {$design eq "drv_top"} {
    read_lef $::env(STRIPE_VIEWS)/drv_stripe.lef
  }
  if {[llength $corners] > 1} {
    define_corners {*}$corners
    foreach corner $corners {
      foreach file [liberty_files $corner] {
        read_liberty -corner $corner $file
      }
    }
  } else {
    foreach file [liberty_files $corners] {
      read_liberty $file
    }
  }
  source $platform/liberty_suppressions.tcl
}

# Clock trees and repair, in ps. Port registers must lie within 30 ps of the
# mean arrival, which is tighter than the 60 ps of skew in a partition.
set clock_skew_target 30
set clock_slew_target 60
# Flat timing reads hold inside a partition a few ps worse than the partition
# alone, so repair leaves that much.
set hold_margin 8

# Wires
# The kit leaves M8 and M9 without resistance, which stops grid analysis;
# the values are those of the extraction rules.
proc set_wire_values {} {
  global platform
  source $platform/setRC.tcl
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
}

# Repair of slews, loads, setup and hold, and legal places for what it added
proc repair_setup_and_hold {setup_margin} {
  global hold_margin
  repair_design
  repair_timing -setup -setup_margin $setup_margin -max_passes 100
  repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 20
  detailed_placement
  check_placement
}

# Global routing capacity: M2 and M3 carry the cells' pin access, so the
# router leaves more of them free than of the upper layers.
proc set_routing_adjustments {} {
  global top_layer
  set_global_routing_layer_adjustment M2 0.5
  set_global_routing_layer_adjustment M3 0.3
  set_global_routing_layer_adjustment M4-$top_layer 0.15
}

# Stage databases
# Once the tree is built, the SDC counts port budgets from the tree's mean
# arrival, so it is read again with clock_tree_built set.
proc open_stage {name {corners SS}} {
  global results dont_use dont_use_before_tree signal_layers clock_layers
  read_libraries $corners
  read_db $results/$name.odb
  set ::clock_tree_built [expr {[scan $name %d] >= 9}]
  read_sdc $::env(SDC)
  if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
  }
  set_wire_values
  set_dont_use $dont_use
  if {!$::clock_tree_built} {
    set_dont_use $dont_use_before_tree
  }
  set_routing_layers -signal $signal_layers -clock $clock_layers
}

proc save_stage {name} {
  global results
  write_db $results/$name.odb
}

# Setup slack after a stage, into the log and the level's reports
proc report_timing_summary {stage} {
  global results
  file mkdir $results/reports
  sta::with_output_to_variable summary {
    report_wns -digits 1
    report_tns -digits 1
    report_worst_slack -max -digits 1
  }
  set file [open $results/reports/$stage.txt w]
  puts -nonewline $file $summary
  close $file
  puts "$stage: [join [split [string trim $summary] \n] {, }]"
  report_checks -path_delay max -group_path_count 10 -sort_by_slack -fields {slew cap fanout} > $results/reports/${stage}_paths.txt
}

# Steps of the router's own, which stand with its other settings apart from
# the flow. A stage that has none goes on without them.
proc run_hook {name} {
  if {![info exists ::env(PNR_HOOKS)]} {
    return
  }
  source $::env(PNR_HOOKS)
  if {[info commands hook_$name] ne ""} {
    hook_$name
  }
}
