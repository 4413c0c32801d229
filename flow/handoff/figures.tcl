# Figures by which a written SDC is compared with its source: the worst
# slacks, the count of untimed endpoints and each port's slacks, in ps

proc timing_figures {} {
  set figures [dict create \
    setup [sta::format_time [sta::worst_slack_cmd max] 3] \
    hold [sta::format_time [sta::worst_slack_cmd min] 3]]
  sta::with_output_to_variable text { check_setup -verbose -unconstrained_endpoints }
  dict set figures untimed [llength [lsearch -all -regexp [split $text \n] {^\s+\S}]]
  foreach port [lsort [lmap port [get_ports *] { get_full_name $port }]] {
    foreach side {max min} {
      dict set figures "$port $side" [get_property [get_ports $port] slack_$side]
    }
  }
  return $figures
}
