# Layout settings shared by both levels

set design $::env(DESIGN)
set results $::env(RESULTS)
set flow_dir [file dirname [file dirname [file normalize [info script]]]]
set platform $::env(FLOW_HOME)/platforms/asap7
source $flow_dir/common/floorplan.tcl
source $flow_dir/[dict get {drv_stripe stripe drv_top top} $design]/config.tcl

# Cell libraries
# Every threshold flavor is read, so that the netlist links whatever mix
# synthesis chose. Repair is kept off the cells below, SLVT included, as
# synthesis keeps it out while timing allows.
set flavors {R L SL}
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DFFASRHQN* *_ASAP7_75t_SL}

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

proc read_libraries {corner} {
  global platform flavors design
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach flavor $flavors {
    read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
  }
  read_lef $platform/lef/fakeram_256x64.lef
  if {$design eq "drv_top"} {
    read_lef $::env(STRIPE_VIEWS)/drv_stripe.lef
  }
  foreach file [liberty_files $corner] {
    read_liberty $file
  }
  source $platform/liberty_suppressions.tcl
}

# Wires
# The kit leaves M8 and M9 without resistance, which stops grid analysis;
# the values are those of the extraction rules.
proc set_wire_values {} {
  global platform
  source $platform/setRC.tcl
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
}

# Stage databases
proc open_stage {name} {
  global results dont_use signal_layers clock_layers
  read_libraries SS
  read_db $results/$name.odb
  read_sdc $::env(SDC)
  set_wire_values
  set_dont_use $dont_use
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
  report_checks -path_delay max -group_path_count 5 > $results/reports/${stage}_paths.txt
}
