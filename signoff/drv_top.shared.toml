# drv_top: what every build of the block shares (memories, supply feeds,
# crossings and scan). The modes follow the clock and stand in each build's
# own file.

[[macro]]
name = "fakeram_256x64"

# Feed points of the bumps on the M9 straps: rows 25 um apart, the rails
# taking turns, each rail on a 50 um pitch. Written by flow/top/pdn.tcl into
# build/drv_top/power_sources.toml and copied here; they follow the die
# outline and the M9 straps.
[power]
sources.VDD = [
  ["M9", 27.594, 10.570],
  ["M9", 22.194, 10.570],
  ["M9", 16.794, 10.570],
  ["M9", 76.194, 10.570],
  ["M9", 70.794, 10.570],
  ["M9", 65.394, 10.570],
  ["M9", 124.794, 10.570],
  ["M9", 119.394, 10.570],
  ["M9", 113.994, 10.570],
  ["M9", 178.794, 10.570],
  ["M9", 173.394, 10.570],
  ["M9", 167.994, 10.570],
  ["M9", 227.394, 10.570],
  ["M9", 221.994, 10.570],
  ["M9", 216.594, 10.570],
  ["M9", 275.994, 10.570],
  ["M9", 270.594, 10.570],
  ["M9", 265.194, 10.570],
  ["M9", 324.594, 10.570],
  ["M9", 319.194, 10.570],
  ["M9", 313.794, 10.570],
  ["M9", 378.594, 10.570],
  ["M9", 373.194, 10.570],
  ["M9", 367.794, 10.570],
  ["M9", 427.194, 10.570],
  ["M9", 421.794, 10.570],
  ["M9", 416.394, 10.570],
  ["M9", 475.794, 10.570],
  ["M9", 470.394, 10.570],
  ["M9", 464.994, 10.570],
  ["M9", 524.394, 10.570],
  ["M9", 518.994, 10.570],
  ["M9", 513.594, 10.570],
  ["M9", 27.594, 60.570],
  ["M9", 22.194, 60.570],
  ["M9", 16.794, 60.570],
  ["M9", 76.194, 60.570],
  ["M9", 70.794, 60.570],
  ["M9", 65.394, 60.570],
  ["M9", 124.794, 60.570],
  ["M9", 119.394, 60.570],
  ["M9", 113.994, 60.570],
  ["M9", 178.794, 60.570],
  ["M9", 173.394, 60.570],
  ["M9", 167.994, 60.570],
  ["M9", 227.394, 60.570],
  ["M9", 221.994, 60.570],
  ["M9", 216.594, 60.570],
  ["M9", 275.994, 60.570],
  ["M9", 270.594, 60.570],
  ["M9", 265.194, 60.570],
  ["M9", 324.594, 60.570],
  ["M9", 319.194, 60.570],
  ["M9", 313.794, 60.570],
  ["M9", 378.594, 60.570],
  ["M9", 373.194, 60.570],
  ["M9", 367.794, 60.570],
  ["M9", 427.194, 60.570],
  ["M9", 421.794, 60.570],
  ["M9", 416.394, 60.570],
  ["M9", 475.794, 60.570],
  ["M9", 470.394, 60.570],
  ["M9", 464.994, 60.570],
  ["M9", 524.394, 60.570],
  ["M9", 518.994, 60.570],
  ["M9", 513.594, 60.570],
  ["M9", 27.594, 110.570],
  ["M9", 22.194, 110.570],
  ["M9", 16.794, 110.570],
  ["M9", 76.194, 110.570],
  ["M9", 70.794, 110.570],
  ["M9", 65.394, 110.570],
  ["M9", 124.794, 110.570],
  ["M9", 119.394, 110.570],
  ["M9", 113.994, 110.570],
  ["M9", 178.794, 110.570],
  ["M9", 173.394, 110.570],
  ["M9", 167.994, 110.570],
  ["M9", 227.394, 110.570],
  ["M9", 221.994, 110.570],
  ["M9", 216.594, 110.570],
  ["M9", 275.994, 110.570],
  ["M9", 270.594, 110.570],
  ["M9", 265.194, 110.570],
  ["M9", 324.594, 110.570],
  ["M9", 319.194, 110.570],
  ["M9", 313.794, 110.570],
  ["M9", 378.594, 110.570],
  ["M9", 373.194, 110.570],
  ["M9", 367.794, 110.570],
  ["M9", 427.194, 110.570],
  ["M9", 421.794, 110.570],
  ["M9", 416.394, 110.570],
  ["M9", 475.794, 110.570],
  ["M9", 470.394, 110.570],
  ["M9", 464.994, 110.570],
  ["M9", 524.394, 110.570],
  ["M9", 518.994, 110.570],
  ["M9", 513.594, 110.570],
  ["M9", 27.594, 160.570],
  ["M9", 22.194, 160.570],
  ["M9", 16.794, 160.570],
  ["M9", 76.194, 160.570],
  ["M9", 70.794, 160.570],
  ["M9", 65.394, 160.570],
  ["M9", 124.794, 160.570],
  ["M9", 119.394, 160.570],
  ["M9", 113.994, 160.570],
  ["M9", 178.794, 160.570],
  ["M9", 173.394, 160.570],
  ["M9", 167.994, 160.570],
  ["M9", 227.394, 160.570],
  ["M9", 221.994, 160.570],
  ["M9", 216.594, 160.570],
  ["M9", 275.994, 160.570],
  ["M9", 270.594, 160.570],
  ["M9", 265.194, 160.570],
  ["M9", 324.594, 160.570],
  ["M9", 319.194, 160.570],
  ["M9", 313.794, 160.570],
  ["M9", 378.594, 160.570],
  ["M9", 373.194, 160.570],
  ["M9", 367.794, 160.570],
  ["M9", 427.194, 160.570],
  ["M9", 421.794, 160.570],
  ["M9", 416.394, 160.570],
  ["M9", 475.794, 160.570],
  ["M9", 470.394, 160.570],
  ["M9", 464.994, 160.570],
  ["M9", 524.394, 160.570],
  ["M9", 518.994, 160.570],
  ["M9", 513.594, 160.570],
  ["M9", 27.594, 210.570],
  ["M9", 22.194, 210.570],
  ["M9", 16.794, 210.570],
  ["M9", 76.194, 210.570],
  ["M9", 70.794, 210.570],
  ["M9", 65.394, 210.570],
  ["M9", 124.794, 210.570],
  ["M9", 119.394, 210.570],
  ["M9", 113.994, 210.570],
  ["M9", 178.794, 210.570],
  ["M9", 173.394, 210.570],
  ["M9", 167.994, 210.570],
  ["M9", 227.394, 210.570],
  ["M9", 221.994, 210.570],
  ["M9", 216.594, 210.570],
  ["M9", 275.994, 210.570],
  ["M9", 270.594, 210.570],
  ["M9", 265.194, 210.570],
  ["M9", 324.594, 210.570],
  ["M9", 319.194, 210.570],
  ["M9", 313.794, 210.570],
  ["M9", 378.594, 210.570],
  ["M9", 373.194, 210.570],
  ["M9", 367.794, 210.570],
  ["M9", 427.194, 210.570],
  ["M9", 421.794, 210.570],
  ["M9", 416.394, 210.570],
  ["M9", 475.794, 210.570],
  ["M9", 470.394, 210.570],
  ["M9", 464.994, 210.570],
  ["M9", 524.394, 210.570],
  ["M9", 518.994, 210.570],
  ["M9", 513.594, 210.570],
  ["M9", 27.594, 260.570],
  ["M9", 22.194, 260.570],
  ["M9", 16.794, 260.570],
  ["M9", 76.194, 260.570],
  ["M9", 70.794, 260.570],
  ["M9", 65.394, 260.570],
  ["M9", 124.794, 260.570],
  ["M9", 119.394, 260.570],
  ["M9", 113.994, 260.570],
  ["M9", 178.794, 260.570],
  ["M9", 173.394, 260.570],
  ["M9", 167.994, 260.570],
  ["M9", 227.394, 260.570],
  ["M9", 221.994, 260.570],
  ["M9", 216.594, 260.570],
  ["M9", 275.994, 260.570],
  ["M9", 270.594, 260.570],
  ["M9", 265.194, 260.570],
  ["M9", 324.594, 260.570],
  ["M9", 319.194, 260.570],
  ["M9", 313.794, 260.570],
  ["M9", 378.594, 260.570],
  ["M9", 373.194, 260.570],
  ["M9", 367.794, 260.570],
  ["M9", 427.194, 260.570],
  ["M9", 421.794, 260.570],
  ["M9", 416.394, 260.570],
  ["M9", 475.794, 260.570],
  ["M9", 470.394, 260.570],
  ["M9", 464.994, 260.570],
  ["M9", 524.394, 260.570],
  ["M9", 518.994, 260.570],
  ["M9", 513.594, 260.570],
]
sources.VSS = [
  ["M9", 24.894, 35.570],
  ["M9", 19.494, 35.570],
  ["M9", 14.094, 35.570],
  ["M9", 78.894, 35.570],
  ["M9", 73.494, 35.570],
  ["M9", 68.094, 35.570],
  ["M9", 127.494, 35.570],
  ["M9", 122.094, 35.570],
  ["M9", 116.694, 35.570],
  ["M9", 176.094, 35.570],
  ["M9", 170.694, 35.570],
  ["M9", 165.294, 35.570],
  ["M9", 224.694, 35.570],
  ["M9", 219.294, 35.570],
  ["M9", 213.894, 35.570],
  ["M9", 278.694, 35.570],
  ["M9", 273.294, 35.570],
  ["M9", 267.894, 35.570],
  ["M9", 327.294, 35.570],
  ["M9", 321.894, 35.570],
  ["M9", 316.494, 35.570],
  ["M9", 375.894, 35.570],
  ["M9", 370.494, 35.570],
  ["M9", 365.094, 35.570],
  ["M9", 424.494, 35.570],
  ["M9", 419.094, 35.570],
  ["M9", 413.694, 35.570],
  ["M9", 478.494, 35.570],
  ["M9", 473.094, 35.570],
  ["M9", 467.694, 35.570],
  ["M9", 527.094, 35.570],
  ["M9", 521.694, 35.570],
  ["M9", 516.294, 35.570],
  ["M9", 24.894, 85.570],
  ["M9", 19.494, 85.570],
  ["M9", 14.094, 85.570],
  ["M9", 78.894, 85.570],
  ["M9", 73.494, 85.570],
  ["M9", 68.094, 85.570],
  ["M9", 127.494, 85.570],
  ["M9", 122.094, 85.570],
  ["M9", 116.694, 85.570],
  ["M9", 176.094, 85.570],
  ["M9", 170.694, 85.570],
  ["M9", 165.294, 85.570],
  ["M9", 224.694, 85.570],
  ["M9", 219.294, 85.570],
  ["M9", 213.894, 85.570],
  ["M9", 278.694, 85.570],
  ["M9", 273.294, 85.570],
  ["M9", 267.894, 85.570],
  ["M9", 327.294, 85.570],
  ["M9", 321.894, 85.570],
  ["M9", 316.494, 85.570],
  ["M9", 375.894, 85.570],
  ["M9", 370.494, 85.570],
  ["M9", 365.094, 85.570],
  ["M9", 424.494, 85.570],
  ["M9", 419.094, 85.570],
  ["M9", 413.694, 85.570],
  ["M9", 478.494, 85.570],
  ["M9", 473.094, 85.570],
  ["M9", 467.694, 85.570],
  ["M9", 527.094, 85.570],
  ["M9", 521.694, 85.570],
  ["M9", 516.294, 85.570],
  ["M9", 24.894, 135.570],
  ["M9", 19.494, 135.570],
  ["M9", 14.094, 135.570],
  ["M9", 78.894, 135.570],
  ["M9", 73.494, 135.570],
  ["M9", 68.094, 135.570],
  ["M9", 127.494, 135.570],
  ["M9", 122.094, 135.570],
  ["M9", 116.694, 135.570],
  ["M9", 176.094, 135.570],
  ["M9", 170.694, 135.570],
  ["M9", 165.294, 135.570],
  ["M9", 224.694, 135.570],
  ["M9", 219.294, 135.570],
  ["M9", 213.894, 135.570],
  ["M9", 278.694, 135.570],
  ["M9", 273.294, 135.570],
  ["M9", 267.894, 135.570],
  ["M9", 327.294, 135.570],
  ["M9", 321.894, 135.570],
  ["M9", 316.494, 135.570],
  ["M9", 375.894, 135.570],
  ["M9", 370.494, 135.570],
  ["M9", 365.094, 135.570],
  ["M9", 424.494, 135.570],
  ["M9", 419.094, 135.570],
  ["M9", 413.694, 135.570],
  ["M9", 478.494, 135.570],
  ["M9", 473.094, 135.570],
  ["M9", 467.694, 135.570],
  ["M9", 527.094, 135.570],
  ["M9", 521.694, 135.570],
  ["M9", 516.294, 135.570],
  ["M9", 24.894, 185.570],
  ["M9", 19.494, 185.570],
  ["M9", 14.094, 185.570],
  ["M9", 78.894, 185.570],
  ["M9", 73.494, 185.570],
  ["M9", 68.094, 185.570],
  ["M9", 127.494, 185.570],
  ["M9", 122.094, 185.570],
  ["M9", 116.694, 185.570],
  ["M9", 176.094, 185.570],
  ["M9", 170.694, 185.570],
  ["M9", 165.294, 185.570],
  ["M9", 224.694, 185.570],
  ["M9", 219.294, 185.570],
  ["M9", 213.894, 185.570],
  ["M9", 278.694, 185.570],
  ["M9", 273.294, 185.570],
  ["M9", 267.894, 185.570],
  ["M9", 327.294, 185.570],
  ["M9", 321.894, 185.570],
  ["M9", 316.494, 185.570],
  ["M9", 375.894, 185.570],
  ["M9", 370.494, 185.570],
  ["M9", 365.094, 185.570],
  ["M9", 424.494, 185.570],
  ["M9", 419.094, 185.570],
  ["M9", 413.694, 185.570],
  ["M9", 478.494, 185.570],
  ["M9", 473.094, 185.570],
  ["M9", 467.694, 185.570],
  ["M9", 527.094, 185.570],
  ["M9", 521.694, 185.570],
  ["M9", 516.294, 185.570],
  ["M9", 24.894, 235.570],
  ["M9", 19.494, 235.570],
  ["M9", 14.094, 235.570],
  ["M9", 78.894, 235.570],
  ["M9", 73.494, 235.570],
  ["M9", 68.094, 235.570],
  ["M9", 127.494, 235.570],
  ["M9", 122.094, 235.570],
  ["M9", 116.694, 235.570],
  ["M9", 176.094, 235.570],
  ["M9", 170.694, 235.570],
  ["M9", 165.294, 235.570],
  ["M9", 224.694, 235.570],
  ["M9", 219.294, 235.570],
  ["M9", 213.894, 235.570],
  ["M9", 278.694, 235.570],
  ["M9", 273.294, 235.570],
  ["M9", 267.894, 235.570],
  ["M9", 327.294, 235.570],
  ["M9", 321.894, 235.570],
  ["M9", 316.494, 235.570],
  ["M9", 375.894, 235.570],
  ["M9", 370.494, 235.570],
  ["M9", 365.094, 235.570],
  ["M9", 424.494, 235.570],
  ["M9", 419.094, 235.570],
  ["M9", 413.694, 235.570],
  ["M9", 478.494, 235.570],
  ["M9", 473.094, 235.570],
  ["M9", 467.694, 235.570],
  ["M9", 527.094, 235.570],
  ["M9", 521.694, 235.570],
  ["M9", 516.294, 235.570],
]

# Crossings: the reset pins and the ring segment's handshake. Each partition
# takes both raw resets at its own pins and synchronizes them itself, which
# its own run's crossing check verifies; here that part is taken on the reason.
[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n"]
to = ["u_stripe0", "u_stripe1", "u_stripe2", "u_stripe3"]
reason = "the partitions' reset pins are asynchronous inputs, each synchronized inside the partition by drv_reset_sync in both clock domains"

[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
reason = "asynchronous reset pins; each reaches only two-stage reset synchronizers (drv_reset_sync), one in each clock domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.u_segment.request*", "u_ring.u_segment.acknowledge*"]
reason = "toggle handshake of the ring's top segment; each toggle enters the other domain through a two-stage drv_sync"

[[crossing]]
scheme = "qualified"
from = ["u_ring.u_segment.config_held*", "u_ring.u_segment.status_held*"]
reason = "held configuration and status; they stay still while a transfer is pending and are taken only after the synchronized request or acknowledge"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in and the chains stitched during layout; the RTL ties scan_out low"
