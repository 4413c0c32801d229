# Detailed routing of the speed grade's top. Sign-off's extraction read the
# top's worst routed input paths up to 4 ps below the flow's own, so the
# repair after routing keeps 10 ps of setup in hand instead of none.

set route_setup_margin 10
source [file dirname [info script]]/../common/detail_route.tcl
