===================
IR drop at the top
===================

The top's first whole sign-off run failed its IR check by a factor of five:

::

    FAIL  ir           0 of 2 items passed
            fail drop/VDD: 10.045 % (at most 2), 70.3 mV at u_stripe1 (123.453, 206.124)
            fail drop/VSS: 11.403 % (at most 2), 79.8 mV at u_stripe3 (418.815, 65.196)
            note: static, with ideal supplies: VDD at the 80 points of power.sources

The worst node of each rail is the centre of a partition, where the report
puts the whole partition (146 mW from its own run, about 208 mA) as one node
on M1. A partition has no M1 of the top's grid over it. It draws its current
over 30 M6 supply straps that cross its whole width, and the top meets these
straps with 6,100 M6 to M7 vias over the four partitions.

To see where that current enters the top's grid, we ran the same grid
analysis in the open tool ourselves on the routed top (``final.def``), with
only ``u_stripe1`` drawing power and every M9 strap held at the supply, so
that the bumps and M8 and M9 take no part. The partition's node still fell
by 30 mV, and cells that drew no current at all fell by up to 75 mV. Those
cells lie in the channel between stripes 0 and 1 and at the foot of the
column, next to the top's M1 rails nearest to the partition, not over the
partition:

==============================  ==============================================
place (x, y in um)              lowest voltage, VDD at 700 mV
==============================  ==============================================
u_stripe1 node (123, 206)       669.7 mV
column cells, y 120 to 140      624.7 mV
column cells, y 260 to 271      672.0 mV
==============================  ==============================================

With M9 ideal, current through the M6 to M7 vias over the partition could not
drop cells in the channel by more than the partition's own node. The analysis
takes a hardened block's current in through the M1 nodes nearest to it, so
its figure does not describe the block's supply path. The item stands in
``signoff/pending`` as a fault of the command. A check of our own that spreads
each partition's current over its supply straps is not written yet, so the
top's drop to the partition pins is not measured; only the top's own cells in
the column are, at up to 1.5% in the sign-off run.

The partition's own drop, fed over its supply pins, is 0.27% on VDD and 0.23%
on VSS against its 1%.
