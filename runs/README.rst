====
Runs
====

One row for each run that decided something, newest last. WNS and TNS are
setup figures at the slow corner in ps and hold is the worst hold slack at the
fast corner in ps. "Placed" figures use ideal clocks and placement parasitics;
routed figures are the flow's own on its extraction, and sign-off figures the
sign-off command's. DRC is the router's count of violations left.

.. list-table::
   :header-rows: 1
   :widths: 14 12 12 10 10 8 9 7 18

   * - run
     - level
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - area (um2, cells)
   * - lanes trial, LANES 1 to 3 (``synthesis_lanes.rst``)
     - both
     - synthesis
     - -234 / -225 (LANES 2)
     - n/a
     - n/a
     - n/a
     - n/a
     - partition 77,682 / 101,981 / 135,235 cells
   * - first placement (``placement.rst``)
     - drv_stripe
     - detailed placement
     - -267
     - -279,166
     - n/a
     - n/a
     - n/a
     - n/a
   * - after RTL path fixes, with setup repair (``placement.rst``)
     - drv_stripe
     - detailed placement
     - 0
     - 0
     - n/a
     - 0.099 at global placement
     - n/a
     - 12,648 cell area, 87,651 instances
   * - after RTL path fixes, with setup repair (``placement.rst``)
     - drv_top
     - detailed placement
     - 0
     - 0
     - n/a
     - 0.098 at global placement
     - n/a
     - 4,701 cell area, 36,101 instances
   * - first clock tree (``routing.rst``)
     - drv_stripe
     - clock tree
     - -49.6
     - -1,575
     - n/a
     - n/a
     - n/a
     - n/a
   * - port registers at the pin edge, SLVT barred (``routing.rst``)
     - drv_stripe
     - clock tree
     - -70.0
     - -16,173
     - n/a
     - n/a
     - n/a
     - n/a
   * - SLVT after the tree, routed (``routing.rst``)
     - drv_stripe
     - GDS
     - +13.5
     - 0
     - +8.7
     - none
     - 0
     - 13,434 cell area
   * - first top route, tables against stripe 1 (``routing.rst``)
     - drv_top
     - detailed route
     - +15.5 (global route)
     - 0
     - n/a
     - none
     - 1,063
     - n/a
   * - tables in the middle of a 49.6 um column (``routing.rst``)
     - drv_top
     - detailed route
     - +15.9
     - 0
     - +7.1
     - none
     - 101
     - n/a
   * - partition pins on M4 only (``routing.rst``)
     - both
     - GDS
     - +23.0 / +4.9
     - 0
     - +8.3 / +10.3
     - none
     - 0
     - partition die 245.754 x 129.060 um
   * - first whole sign-off run of the partition, first outline (``signoff.rst``)
     - drv_stripe
     - sign-off
     - +30.8
     - 0
     - +4.1
     - none
     - 0
     - 13,434 cell area
   * - partition, whole run with the new testbench (``signoff.rst``)
     - drv_stripe
     - sign-off, PASS
     - +30.2
     - 0
     - +6.3
     - none
     - 0
     - 13,478 cell area, 31,717 die
   * - top, first whole run (``signoff.rst``, ``ir.rst``)
     - drv_top
     - sign-off
     - +11.8
     - 0
     - +10.2
     - none
     - 0
     - 5,639 cell area, 147,030 die
   * - top grid at 5.4 um, bump rows of alternating rails (``ir.rst``)
     - drv_top
     - GDS
     - n/a
     - n/a
     - n/a
     - none
     - 0
     - own drop check 0.83% / 1.12%, from 3.07% / 4.90%; 0.97% / 1.21% with the current spread along the pins
   * - ``make signoff`` from a clean checkout, then in one run on ``0584811`` (``signoff.rst``)
     - both
     - sign-off: partition PASS, top open on mutants and the command's IR
     - +30.2 / +19.5
     - 0
     - +6.3 / +8.0
     - none
     - 0
     - 5,520 cell area at the top, 39,414 cells
   * - ``make signoff`` from a clean checkout of ``7897ca8``, with the gap test (``signoff.rst``, ``mutants.rst``)
     - both
     - sign-off: partition PASS, top open on mutants and the command's IR
     - +30.2 / +19.5
     - 0
     - +6.3 / +8.0
     - none
     - 0
     - unchanged; top control mutants 12 of 20 again
   * - arbitration change, first layout ECO and sign-off (``eco.rst``)
     - drv_stripe-eco
     - sign-off: parasitics of new cells lost, one hold miss
     - +23.0 (flow)
     - 0
     - -3.0
     - none
     - 0
     - 432 cells added, 67 removed, 0 moved
   * - arbitration change, new cells' names escaped (``eco.rst``)
     - drv_stripe-eco
     - sign-off: clock slew 68.7 ps on one overloaded leaf
     - +23.0 (flow)
     - 0
     - +8.3 (flow)
     - none
     - 0
     - unchanged
   * - arbitration change, new registers spread over the leaves (``eco.rst``)
     - drv_stripe-eco
     - sign-off: SIGNOFF PASS; the changed top's timing, bench, clocks and levels pass
     - +29.1 / +19.1
     - 0
     - +6.8 / +8.0
     - none
     - 0
     - 434 cells added, 67 removed, 0 moved
   * - top mutants with the directed window run (``mutants.rst``)
     - drv_top
     - mutant check: 26 of 30, 13 of 20 in control logic (bar 14)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - unchanged
   * - arbitration change, new registers on the scan chains (``eco.rst``)
     - drv_stripe-eco
     - sign-off: SIGNOFF PASS, 30 checks, outline goal met; scan shift through every chain
     - +30.2
     - 0
     - +4.4
     - none
     - 0
     - 453 cells added, 67 removed, 0 moved
   * - arbitration change, changed top in full with DRC and LVS (``eco.rst``)
     - drv_top-eco
     - sign-off: OPEN on the listed mutants and IR items only; DRC and LVS pass
     - +19.0
     - 0
     - +8.0
     - none
     - 0
     - top unchanged; control mutants 13 of 20

   * - release run, ``make signoff`` of both builds from a clean checkout (``release.rst``)
     - all four
     - sign-off: both partitions PASS, both tops OPEN on the listed mutants and IR items only; own checks and hand-off pass
     - +30.2 / +19.5 / +30.2 / +19.0
     - 0
     - +6.3 / +8.0 / +4.4 / +8.0
     - none
     - 0
     - 31,717 and 147,031 um2 outlines
   * - spare base, first layout with the pin placer's pins (``spares.rst``)
     - drv_stripe-spare
     - routed; sign-off ``frozen`` fails on 578 pins
     - +14.7
     - n/a
     - +10.0
     - none
     - 0
     - 704 spare cells in 44 islands
   * - spare base, the 1.0 pin shapes (``spares.rst``)
     - drv_stripe-spare
     - routed; ``frozen`` passes (ports, pins, outline)
     - +21.8
     - 0
     - +8.0
     - none
     - 0
     - 704 spare cells in 44 islands
   * - spare top, first layout (``spares.rst``)
     - drv_top-spare
     - routed; flat timing fails on output ports
     - +12.2 alone, -6.3 flat
     - -12.3 flat
     - +3.4 flat
     - none
     - 0
     - 816 spare cells in 51 islands
   * - spare top, output ports repaired 25 ps early (``spares.rst``)
     - drv_top-spare
     - routed; flat timing fails
     - -5.5 flat
     - n/a
     - +5.9 flat
     - none
     - 0
     - unchanged
   * - spare top, partition clocks a buffer later (``spares.rst``)
     - drv_top-spare
     - routed; flat timing passes at every corner
     - +10.5 alone, +11.2 flat
     - 0
     - +8.3 alone, +8.0 flat (FF)
     - none
     - 0
     - 816 spare cells in 51 islands
   * - metal-only clip, gates ahead of the register (``metal.rst``)
     - drv_stripe-metal
     - routed
     - -150.7
     - n/a
     - n/a
     - none
     - n/a
     - no cell added or moved
   * - metal-only clip, gates beside bit 0's register (``metal.rst``)
     - drv_stripe-metal
     - routed
     - -18.7
     - n/a
     - n/a
     - none
     - n/a
     - no cell added or moved
   * - metal-only clip, gates beside the FIFO (``metal.rst``)
     - drv_stripe-metal
     - routed; 7 spares, 19 nets, M1 to M6 and V1 to V5 changed
     - +21.8
     - 0
     - +8.0
     - none
     - 0
     - no cell added or moved
   * - release 1.1 run, ``make signoff-1.1`` from a clean checkout (``release.rst``)
     - all four 1.1 levels
     - sign-off: both partitions PASS, both tops OPEN on the listed mutants and IR items only; own checks and hand-off pass
     - +27.0 / +22.9 / +27.0 / +22.8
     - 0
     - +8.1 / +8.0 / +8.1 / +8.0
     - none
     - 0
     - 31,717 and 147,031 um2 outlines
   * - release 1.1 again, ``make signoff-1.1`` alone from a clean checkout of ``efd0f29`` (``release.rst``)
     - all four 1.1 levels
     - sign-off: both partitions PASS, both tops OPEN on the listed mutants and IR items only; every recorded figure compared equal; own checks and hand-off pass
     - +27.0 / +22.9 / +27.0 / +22.8
     - 0
     - +8.1 / +8.0 / +8.1 / +8.0
     - none
     - 0
     - 31,717 and 147,031 um2 outlines
   * - speed grade trial at 666.6 ps, metal RTL (``grade1500.rst``)
     - drv_stripe-1500
     - detailed placement
     - -16.9
     - -75.2
     - n/a
     - n/a
     - n/a
     - 81,576 cells synthesized
   * - speed grade trial at 666.6 ps, metal RTL (``grade1500.rst``)
     - drv_top-1500
     - detailed placement, against the spare base's partition views
     - -101.9
     - -18,667
     - n/a
     - n/a
     - n/a
     - 30,187 cells synthesized
   * - grade, solver sums cut, strips at both edges (``grade1500.rst``)
     - drv_top-1500
     - detailed placement
     - -231.5
     - -485
     - n/a
     - n/a
     - n/a
     - scan path to ``scan_out[0]``
   * - grade, east strip 30 um (``grade1500.rst``)
     - drv_top-1500
     - global route, failed
     - -25.8 (tree)
     - n/a
     - n/a
     - 285 edges
     - n/a
     - n/a
   * - grade, east strip 60 um (``grade1500.rst``)
     - drv_top-1500
     - global route, failed
     - -7.7 (tree)
     - n/a
     - n/a
     - 327 edges
     - n/a
     - n/a
   * - grade, whole skid buffer in the strip (``grade1500.rst``)
     - drv_top-1500
     - global route, failed
     - -26.3 (tree)
     - n/a
     - n/a
     - 2,405 edges; 747 nets over 483 tracks
     - n/a
     - n/a
   * - grade, strip with padded registers (``grade1500.rst``)
     - drv_top-1500
     - global route, failed
     - -2.8 / -22.8 (tree)
     - n/a
     - n/a
     - 2,466 / 413 edges
     - n/a
     - whole buffer / port registers
   * - grade, metal RTL (``grade1500.rst``)
     - drv_stripe-1500
     - routed
     - +0.8
     - 0
     - +9.6
     - none
     - 0
     - SLVT 24.6%; utilization at start 64.9%
   * - grade, output buffer with a head register (``grade1500.rst``)
     - drv_top-1500
     - routed
     - +2.2
     - 0
     - +10.6
     - none
     - 0
     - no strip
   * - grade partition, whole sign-off run (``grade1500.rst``)
     - drv_stripe-1500
     - sign-off: FAIL on slack and record, 28 checks pass
     - -8.2
     - -98.6
     - +9.5
     - none
     - 0
     - IR 0.54%, 162.7 mW
   * - grade top, whole sign-off run (``grade1500.rst``)
     - drv_top-1500
     - sign-off: FAIL on mutants (bench does not build), ir, levels and record, 27 checks pass
     - +8.0
     - 0
     - +10.2
     - none
     - 0
     - 687.3 mW; grid drop 1.073% and 1.349%
   * - grade flat timing (``grade1500.rst``)
     - both grade levels
     - flat timing at SS, TT and FF
     - -11.9 (SS)
     - -105.4
     - +9.6
     - n/a
     - n/a
     - top outputs shift_data and det_data
   * - grade, input registers in the pin strip (``grade1500.rst``)
     - drv_stripe-1500
     - routed; sign-off ``--only slack,clocks,electrical`` passes
     - +21.3 (sign-off +21.5)
     - 0
     - +8.3 (sign-off +3.6)
     - none
     - 0
     - 559 registers in the strip
   * - grade, head copies, shift stage, outputs 60 ps tighter in the top's view (``grade1500.rst``)
     - drv_top-1500
     - routed; sign-off ``--only slack`` fails by 0.4 ps on one input
     - +3.1 (sign-off -0.4)
     - 0
     - +10.5
     - none
     - 0
     - flat SS +1.4
   * - the same, 15 ps margin in the repair after global routing (``grade1500.rst``)
     - drv_top-1500
     - routed; sign-off ``--only slack`` fails on three inputs
     - +0.5 (sign-off -8.7)
     - 0
     - +10.5
     - none
     - 0
     - dropped
   * - the same, 10 ps margin in the repair after detailed routing (``grade1500.rst``)
     - drv_top-1500
     - routed; sign-off ``--only slack`` passes; build of ``7ef5096``
     - +4.4 (sign-off +5.0)
     - 0
     - +10.5 (sign-off +10.3)
     - none
     - 0
     - flat SS +4.9, FF hold +10.0
   * - the same without the shift stage (``grade1500.rst``)
     - drv_top-1500
     - routed
     - -15.4
     - -305.0
     - +9.8
     - none
     - n/a
     - ``det_data`` paths; dropped
   * - the same with the shift stage held at the east pins (``grade1500.rst``)
     - drv_top-1500
     - routed
     - -37.0
     - -1,251.9
     - n/a
     - none
     - n/a
     - ``det_data`` paths; dropped
   * - ring repair, CI on a clean clone of ``713d33d`` (``ring.rst``)
     - drv_top-1500
     - routed; the grade top's layout check fails, every other level routes and passes
     - -14.5
     - -304.3
     - n/a
     - none
     - 0
     - ``det_data`` paths from head copies placed 60 um west
   * - ring repair, ``make signoff RECORD=1`` of ``713d33d`` (``ring.rst``)
     - drv_stripe
     - sign-off fails on ``goals``; run stopped
     - +30.2 (sign-off)
     - 0
     - n/a
     - none
     - 0
     - die 31,731 um2 against 31,718
   * - grade top, outputs 30 ps in hand in the top's view (``ring.rst``)
     - drv_top-1500
     - routed; sign-off ``--only slack`` passes
     - +10.4 (sign-off +16.9)
     - 0
     - +10.7 (sign-off +10.5)
     - none
     - 0
     - flat SS +10.3, FF hold +10.0
   * - frozen outline, CI on a clean clone of ``9a162d8`` (``ring.rst``)
     - all
     - routed at every level; "ci: 50 passed, 0 failed"
     - grade top +11.6
     - 0
     - n/a
     - none
     - 0
     - grade flat SS -4.3 on pixel inputs
   * - grade top, pixel inputs 20 ps in hand in the top's view (``ring.rst``)
     - drv_top-1500
     - routed; build of ``912ce41``
     - +10.4
     - 0
     - n/a
     - none
     - 0
     - flat SS +10.5, FF hold +8.7
   * - layout ECO with at most three new sinks a leaf (``ring.rst``)
     - drv_stripe-eco
     - routed; sign-off ``--only slack,clocks,frozen`` passes
     - +20.0 (sign-off +30.0)
     - 0
     - +8.4 (sign-off +0.5)
     - none
     - 0
     - 641 cells added; clock slew 53.8 ps
   * - frozen top, outputs held 40 ps under budget by the repair after routing (``ring.rst``)
     - drv_top
     - routed
     - +17.6
     - 0
     - +10.7
     - none
     - 0
     - flat SS +7.6, FF hold +8.5
   * - release run, ``make signoff RECORD=1`` of ``cf7caa5`` (``release.rst``)
     - release 1.0, four levels
     - sign-off: both partitions PASS, both tops OPEN on their two listed rows
     - +26.0 (top)
     - 0
     - +0.5 (changed partition)
     - none
     - 0
     - flat SS +7.6 and +4.2, FF hold +8.5
   * - release run, ``make signoff-1.2 RECORD=1`` of ``5b174b1`` (``ring.rst``)
     - drv_top-1500
     - sign-off FAIL on electrical: ``ring_shift`` unbuffered; partition PASS
     - +10.4
     - 0
     - n/a
     - none
     - 0
     - flat SS +10.5, FF hold +8.7
   * - grade top routed again with the input buffer, ``make signoff-1.2 RECORD=1`` of ``9583f3b`` (``ring.rst``)
     - drv_top-1500
     - sign-off FAIL on slack, listed since; partition PASS
     - -0.8 (sign-off; flow +10.3)
     - -0.8
     - +8.4
     - none
     - 0
     - flat SS +3.8, FF hold +8.7
   * - grade top, 25 ps of setup in hand after routing (``ring.rst``)
     - drv_top-1500
     - routed; sign-off ``--only slack`` passes
     - +18.6 (sign-off +16.1)
     - 0
     - +8.7 (sign-off +8.4)
     - none
     - 0
     - flat SS +13.3, FF hold +8.7
   * - release run, ``make signoff-1.1 RECORD=1`` of ``4673430`` (``release.rst``)
     - release 1.1, four levels
     - sign-off: both partitions PASS, both tops OPEN on their two listed rows
     - +10.5 (metal partition)
     - 0
     - +8.6 (tops)
     - none
     - 0
     - flat SS +20.1, FF hold +8.6
   * - release run, ``make signoff-1.2 RECORD=1`` of ``b0fe4c6`` (``release.rst``)
     - release 1.2, both levels
     - sign-off: partition PASS, top OPEN on its two listed rows
     - +16.1 (top)
     - 0
     - +5.7 (partition)
     - none
     - 0
     - flat SS +13.3, FF hold +8.7

``signoff.csv`` is written by the sign-off command's ``--record`` option from
the whole runs of each level; it is the record that later runs are compared
with.
