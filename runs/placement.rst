======================
Placement, both levels
======================

The first placement of the partition, on the netlist with LANES = 2 and
before any RTL path fixes, ended detailed placement with a WNS of -267 ps and
a TNS of -279 ns at the slow corner. Its worst paths started at input ports:

::

    Startpoint: wr_valid (input port clocked by clk)
    Endpoint: word_data[1]$_DFFE_PP_
     400.00  400.00 v input external delay
    ...
     -211.63   slack (VIOLATED)

``wr_valid`` enabled the 256 word registers at the partition's input, and
``solve_shift_valid`` the shift registers, so a 256-way fan-out had to fit in
the 340 ps that the 400 ps input budget leaves. The port data registers now
load every cycle (every consumer takes the data in its valid cycle), and the
peak fit's divider, the correlator's test-pixel fan-out and the solver's
products were shortened in the RTL (see ``synthesis_lanes.rst``). The
placement stage also gained a setup repair pass before legalization.

With LANES = 1 the partition was then placed at 63.0% starting utilization
(core 248.3 x 126.1 um, 16 banks in two rows against the north and south
edges) and the top on a die of 534.7 x 267.3 um with 11.84 um channels and a
34.7 um column.

==============  ===============  ===============  ==========
level           global place     detail place     TNS after
==============  ===============  ===============  ==========
drv_stripe      -150.6 ps        0.0 ps           0
drv_top         -279.5 ps        0.0 ps           0
==============  ===============  ===============  ==========

The early sign-off (``make early``) passed lock, placement (taps), sdc,
constrained and exceptions at both levels on these placements, and
``make check-floorplan`` reported no failure. Repair used no SLVT cells (0% at
both levels); LVT is 32% of the partition's instances and 22% of the top's.

Not checked yet: hold, the clock tree, routing and congestion beyond the
global placer's overflow of 0.10.
