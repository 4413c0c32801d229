# Detailed routing of the speed grade's top, by the tops' routing script.
# Sign-off's extraction read the top's worst routed input paths up to 4 ps
# below the flow's own, so the repair after routing keeps 10 ps of setup in
# hand instead of none. The grade's SDC holds the detector and shift outputs
# 30 ps under budget itself, so the routing step adds no output margin.

set route_setup_margin 10
set route_output_margin 0
source [file dirname [info script]]/../top/detail_route.tcl
