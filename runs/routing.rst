====================================
Clock trees and routing, both levels
====================================

These runs took both levels from placement to GDS for the first time. Each
level was laid out five times before the flow in commit ``42144b5`` stood.
The figures are the flow's own (SS for setup, FF for hold, from the router's
extraction), not the sign-off command's.

Partition: port registers far from their pins
=============================================

The first clock tree of the partition met its skew bound (latency 270 to
300 ps, skew 30 ps) but left a WNS of -49.6 ps, all on outputs::

    Startpoint: res_data[24]$_DFFE_PP_
    Endpoint: res_data[24] (output port clocked by clk)
     293.30  293.30   clock network delay (propagated)
    ...
     5.26  534.03 ^ res_data[24] (out)
     -49.59   slack (VIOLATED)

The output register sat at x = 88 um while its pin is on the east edge at
x = 249 um, so four buffers and 140 ps of wire followed it, against the 250 ps
that an output has after the mean clock. The placer had pulled the register
towards the result FIFO that feeds it. The register behind every port is now
kept in a 12 um strip along the pin edge (``flow/common/port_registers.tcl``),
so the long wire comes before the register, where a whole cycle pays for it.

Partition: the peak fit after the tree
======================================

With the port registers at the pins, the worst path moved into the peak fit,
and repair after the tree stopped at -70 ps::

    Startpoint: u_peak_fit.scaled[1][1]$_DFF_P_
    Endpoint: u_peak_fit.axis_weight[2][1]$_DFFE_PP_
     274.73  274.73   clock network delay (propagated)
     232.93  973.63   clock network delay (propagated)
    ...
     -70.01   slack (VIOLATED)
    It needs a period of 810.709 of clk.

The path is the curvature (three 28-bit operands) and its saturation, about
730 ps of cells, and the derates on the two clock paths cost another 30 ps
that ideal clocks had hidden. SLVT had been kept out of every stage. It is now
allowed from the tree on, where repair gives it to the paths that need it, and
the same database closed with 23.6 ps to spare. The SLVT share of the routed
partition is 20.2% (``make vt-share``), within the 35% of the specification.
No RTL change was needed.

Top: tables against a partition's pins
======================================

The first top routed with about 1,000 router violations left (654 shorts,
246 spacing), all between x = 245 and 255 um and y = 180 and 267 um. That is
where the two table SRAMs stood, abutting the east edge of stripe 1, which
holds that partition's pins. A third of its pin edge faced a macro, and its
pins could not be reached.

The column now holds the tables in its middle with a 14 um strip of rows on
each side (column 49.6 um, from the table's width, two strips and two halos),
and the partition is reshaped to keep the block at 2:1: its core went from
248.3 x 126.1 um to 244.7 x 128.0 um at the same 63.0% utilization. The next
route left 101 violations, 89 of them M6 shorts with VDD at x = 246.43 um,
1.2 um off the west partitions' edge. The top's M6 straps are not on the
partition's M6 grid, so some M6 pins faced the end of a top strap. The
partition's signal pins are now on M4 alone, and the top routed with no
violation.

Results
=======

==========================  ============  ============  ============  ============
run                         setup (SS)    hold (FF)     violations    SLVT
==========================  ============  ============  ============  ============
partition, first tree       -49.6 ps      n/a           n/a           0%
partition, strip, no SLVT   -70.0 ps      n/a           n/a           0%
partition, routed           +23.0 ps      +8.3 ps       0             20.2%
top, tables at the edge     +15.5 ps (1)  n/a           1,063         0.0%
top, tables in the middle   +15.9 ps      +7.1 ps       101           0.0%
top, M4 partition pins      +4.9 ps       +10.3 ps      0             0.0%
top, rebuilt by make        +1.7 ps       +10.6 ps      0             0.0%
==========================  ============  ============  ============  ============

(1) at global route; the router's repair does not start on a route that far
from closing.

Flat timing across both levels on the routed netlists and the SPEF of each
level (``make flat-timing``) then gave +2.4 ps of setup at SS and +5.8 ps of
hold at FF in functional mode. The partition's first whole sign-off run is in
``signoff.rst``.

Not checked in these runs: the router's DRC was the flow's own, and the
sign-off DRC deck ran only in the sign-off runs.
