# Detailed routing of the speed grade's top, by the tops' routing script.
# Sign-off reads the pixel inputs' routed paths up to 14 ps below the flow's
# own extraction (most of it in the clock latency of the input budget's
# reference register), and every endpoint under 10 ps at sign-off is one of
# them. The repair after routing therefore keeps 25 ps of setup in hand. The
# grade's SDC holds the detector and shift outputs 30 ps under budget itself,
# so the routing step adds no output margin.

set route_setup_margin 25
set route_output_margin 0
source [file dirname [info script]]/../top/detail_route.tcl
