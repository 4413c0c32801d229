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
takes a hardened block's current in through the M1 node nearest to its centre
(``ir/VDD.voltage.csv`` lists ``u_stripe1,VDD,M1,123.4530,206.1240``), so its
figure does not describe the block's supply path. The item stands in
``signoff/pending`` as a fault of the command.

Own check in its place
======================

``make grid-drop`` (``scripts/grid_drop.py``) stands in for the command's check
at the top. It solves each rail's M6 to M9 grid from ``final.def`` as a
resistor network, with the kit's sheet resistances (extraction rules) and cut
resistances (layer RC settings). Each partition draws the power of its own
sign-off run spread evenly over the V6 landings on its M6 pins, where the
partition's own analysis starts. Each top cell draws its power from the top's
sign-off run at the nearest node of the top's M6 straps, and each SRAM over
the M6 nodes above it, with the 3 mW estimate added. The bumps' feed points
are held at the supply. The check compares the worst drop with the top's share
(2%), and that drop plus the partition's own with the sum of both shares (3%).
It leaves out the drop below M6 of the top's own cells.

The first version of the check put each partition's current at the V6
landings on its pins. The version in the repository spreads it evenly along
the pins, as the partition's M5 straps draw it, and reports the worst point
between two landings and at the ends of the pins beyond the first and last
landing, which are fed from one side only. The figures below the table come
from that version.

On the layout of the recorded run it failed by more than twice the share:

::

    u_stripe0 pins: worst 34.27 mV (4.896%) at (3.3, 6.9); with the partition's own 0.272%: 5.168%
    top M6 straps: worst 20.54 mV (2.934%) at (3.3, 131.8)
    grid-drop: FAIL: top grid VDD 3.065%, VSS 4.896% against 2.0%; with the partition's 0.272% against 3.0% in all

So the top's grid misses its share whatever the command's model of a
partition. The block draws 4.2 W/mm2 at the typical corner, and the worst
nodes lay at the die's corners, 70 um from the nearest VSS bump of the
checkerboard (VDD at 25 + 50 i, VSS at 50 + 50 i in both axes). Holding single
layers ideal in a copy of the script showed where the drop came from: with M8
and M9 ideal the partitions' pins fell by 1 to 2 mV, with M7, V6 and V7 ideal
VSS still fell by 17 mV at the corner. The lateral path in M8 and M9 and the
distance to the bumps carried most of it.

Two changes followed, both in ``flow/top/pdn.tcl``. M8 and M9 straps went from
10.8 to 5.4 um pitch at the same 1.6 um width (1.1 um between the rails, where
the LEF asks 1.0 beside wide metal). The bumps went from the checkerboard to
rows 25 um apart with the rails taking turns, each rail still on a 50 um
pitch, and the array centred on the die, so that both rails lie within 36 um
of every edge. The check's runs, the first on the recorded run's layout and
power, the others on the new layout and the top's power figures from
``signoff run --only power,ir`` on it:

===============================  =========  =========  ==============
grid and bumps (first version)   VDD        VSS        verdict
===============================  =========  =========  ==============
10.8 um, checkerboard            3.065%     4.896%     fail
5.4 um, checkerboard             1.624%     2.759%     fail
5.4 um, alternating rows         0.829%     1.118%     pass
===============================  =========  =========  ==============

The second row, on the new grid with the checkerboard's feed points written
into a copy of the configuration, is also the check's run on a bad input. A
feed point that lies on no M9 strap fails it too. The
partition's own drop, fed over its supply pins, is 0.27% on VDD and 0.23% on
VSS against its 1%.

With the current spread along the pins the new layout reads 0.97% on VDD and
1.21% on VSS, the worst points at the ends of pins and at the south edge
between VSS bumps, and 1.48% in all with the partition's own drop. The
checkerboard's feed points on the new grid read 1.82% and 2.67% and fail.

::

    u_stripe3 pins: worst 8.47 mV (1.210%) at (541.2, 2.6); with the partition's own 0.272%: 1.482%
    top M6 straps: worst 7.69 mV (1.099%) at (273.3, 265.8)
    grid-drop: PASS: top grid VDD 0.966%, VSS 1.210% against 2.0%; with the partition's 0.272% against 3.0% in all

The check takes M8 and M9 at 0.338 and 0.356 ohm per square from the kit's
extraction rules. The command takes 0.401 for both (its script sets M7 to M9
alike). With those values, in a copy of the script, the drop is 1.04% on VDD
and 1.32% on VSS.

The command's own check on the new layout reads 5.90% on VDD and 5.73% on VSS
(from 10.0% and 11.4%), still at the one node of a partition's centre:

::

    fail drop/VDD: 5.9043 % (at most 2), 41.3 mV at u_stripe0 (123.453, 65.196)
    fail drop/VSS: 5.7291 % (at most 2), 40.1 mV at u_stripe2 (418.815, 206.124)
    note: static, with ideal supplies: VDD at the 198 points of power.sources; VSS at the 165 points of power.sources

Its worst cell of the top is a filler in the channel beside ``u_stripe1``, at
12.5 mV (1.78%), next to the rails that carry that partition's current in its
model. The row in ``signoff/pending`` stays, with ``make grid-drop`` standing
in for it.

Tried again
===========

The command's IR item was run once more on the same layout
(``signoff run signoff/drv_top.toml --only power,ir``, version 1.6d, the
version of every run above). It gave the same figures, 5.9043% on VDD and
5.7291% on VSS, and its voltage file still lists each partition as one M1
node at its centre:

::

    u_stripe0,VDD,M1,123.4530,65.1960,0.658670
    u_stripe1,VDD,M1,123.4530,206.1240,0.659887
    u_stripe2,VDD,M1,418.8150,206.1240,0.682652
    u_stripe3,VDD,M1,418.8150,65.1960,0.681356

The pending row stays as it was.

A third time, on the next day
=============================

``signoff run signoff/drv_top.toml --only ir`` ran again on the same layout,
still with version 1.6d, after the machine's notes asked for every 'tool:' row
to be tried again. It read 5.9043% on VDD at ``u_stripe0`` and 5.7291% on VSS
at ``u_stripe2``, the figures above, from the same four M1 nodes at the
partitions' centres (VDD 0.658670 V at ``u_stripe0``, VSS 0.040104 V at
``u_stripe2``). The pending row stays.

Release 1.1 session
===================

The machine's notes asked again for every 'tool:' row to be tried. The
whole sign-off runs of ``drv_top-spare`` and ``drv_top-metal`` in the release
1.1 run (``release.rst``) tried these tops' rows with version 1.6d: 5.9076%
and 5.7317% on VDD and VSS, from the same four M1 nodes at the partitions'
centres.

The frozen top was tried in the release 1.1 run's clean checkout, whose
build folder held no whole sign-off run of the frozen partition. There
``signoff run signoff/drv_top.toml --only ir`` passed at 0.6016% on VDD and
0.7064% on VSS, with the worst nodes at the table SRAMs, and so did ``--only
ir`` and ``--only power,ir`` after a power-only run of the partition
(``--only power``, verdict PARTIAL), each with its own ``--out``. That is not
a mended fault. The power run counted the top's own cells only
(``power_mw=32.119``, against 615.7 mW with the partitions), and the voltage
file gives the four partition nodes 0.699939 to 0.699970 V, so the partitions
drew no current. In each of these runs the command noted that nothing fails
under the pending row, rather than failing for want of the partition's
power.

Then the partition ran whole (``signoff run signoff/drv_stripe.toml``,
SIGNOFF PASS with 29 checks, its figures within 2% of the record), and
``--only power,ir`` on the top read the old figures again::

    OPEN  ir           0 of 2 items passed, 571 s
            fail drop/VDD: 5.9043 % (at most 2), 41.3 mV at u_stripe0 (123.453, 65.196)
            fail drop/VSS: 5.7291 % (at most 2), 40.1 mV at u_stripe2 (418.815, 206.124)
    figures: power_mw=615.73

So the command takes a partition's current only from a whole run of that
partition, and a run of its IR item counts only beside one. The row stays,
and so do those of the other tops.

Tried again on the frozen build
===============================

The machine's notes again asked for every 'tool:' row to be tried. In a
clean checkout of ``a0b4aa5``, after its CI run had laid out every build, the
frozen partition ran whole (``signoff run signoff/drv_stripe.toml``, 1,416 s,
"SIGNOFF PASS drv_stripe: 28 passed"). Then the frozen top ran whole
(``signoff run signoff/drv_top.toml``, 1,614 s, "SIGNOFF OPEN drv_top (not
signed off): 27 passed; open: mutants, ir"), both with version 1.6d. The
figures that both runs share with ``signoff.csv`` are equal to the recorded
ones: setup 30.165 ps and hold 1.429 ps in the partition, setup 26.034 ps and
hold 10.474 ps at the top, and 616.315 mW. The IR item read:

::

    OPEN  ir           0 of 2 items passed, 624 s
            fail drop/VDD: 5.9147 % (at most 2), 41.4 mV at u_stripe0 (123.453, 65.196)
            fail drop/VSS: 5.7394 % (at most 2), 40.2 mV at u_stripe2 (418.815, 206.124)
            note: static, with ideal supplies: VDD at the 198 points of power.sources; VSS at the 165 points of power.sources

These are the same partition-centre nodes, with the repaired partition's
146.2 mW. The row stays, with ``make grid-drop`` standing in.
