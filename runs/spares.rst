=========================
Spare base of release 1.1
=========================

Release 1.0 has no spare cells, so any fix after tape-out would need new base
layers. The spare base is the arbitration change laid out again from its
synthesis (``build/eco/drv_stripe/synth.v``), with spare cells at both levels,
so that a later fix can be made in metal alone. The chip sees the 1.0
footprint: the partition's outline is read from the 1.0 routed layout, each
signal pin of both levels takes its 1.0 shape, and the bank placement and
grid scripts are the 1.0 ones. The change's 66 registers are ordinary scan
flops now, on the chains that the flow stitches. ``make spare-layout`` builds
both levels into ``build/spare``.

Spare islands
=============

The islands are inserted right after global placement
(``flow/spare/global_place.tcl``), before detailed placement legalizes them
with the rest. ``flow/spare/islands.tcl`` cuts the core into slabs at every
edge of a macro's halo and each slab into the spans between macros, and gives
each free box an even grid of islands at about 20 um. In the partition that
puts islands in the central band, in the four channels between the bank
pairs and in the strip along the pin edge. At the top they run along the
column, beside the tables, and along the channel between the partition pairs.

Every island holds the same mix, laid in two rows:

==============  =====  =====================================
cell            count  use
==============  =====  =====================================
INVx1           2      inversion, buffering of a short net
BUFx2           1      a longer net
NAND2x1         2      AND-OR logic
NOR2x1          2
AOI21x1         1      also a NAND2 with B left tied
OAI21x1         1
AOI22x1         1
OAI22x1         1
XOR2x1          1      compares, parity
XNOR2x1         1
DFFHQNx1        1      a register, clock tied until it is used
TIELOx1         2      the island's inputs, half on each
==============  =====  =====================================

Every input is tied low, every output is left open, and the gates, the tie
cells and the tie nets are dont_touch, so repair and sizing leave them alone.
The flip-flop's clock is tied low as well, so it joins no tree and no chain.
The flow reports the islands in ``reports/spares.txt`` of each level.

==========  =======  =====  ==========  ===============  ==========  ==============
level       islands  cells  area (um2)  level's cells    level's     share of
                                        (placed)         cell area   cell area
                                                         (um2)
==========  =======  =====  ==========  ===============  ==========  ==============
drv_stripe  44       704    77.6        91,077           13,499.9    0.57%
drv_top     51       816    90.0        41,192           5,700.5     1.58%
==========  =======  =====  ==========  ===============  ==========  ==============

The level's cells and cell area are the sign-off figures of the release 1.1
run (``runs/release.rst``), of the routed levels with the spares in them; the
top's figures leave out the partitions. The spares are 0.77% of the
partition's placed cells and 1.98% of the top's.

.. image:: ../doc/images/drv_stripe_spare_layout.png
   :width: 100%

.. image:: ../doc/images/drv_top_spare_layout.png
   :width: 100%

The pictures come from ``make layout-pictures-1.1``. Each magenta mark is an
island.

Runs
====

First layout. The partition routed clean with +14.7 ps of setup and +10.0 ps
of hold, but sign-off's ``frozen`` check failed on the pins:

.. code-block:: text

   FAIL  frozen       2 of 3 items passed, 387 s
           fail pins: 578 changes: clk (was M4 245.67 60.48 245.754 60.504,
           is M4 245.67 61.92 245.754 61.944), line_go ...

The pin placer works from the netlist, and the change's netlist is not the
1.0 one. ``flow/spare/pins.tcl`` now reads every signal pin's shape from the
1.0 routed DEF and creates it as it was. With that the partition routed with
+21.8 ps of setup and +8.0 ps of hold, and ``frozen`` passed (ports, pins and
outline).

Top, flat timing. The first spare top met timing on its own (+12.2 ps), but
flat timing across both levels failed at the slow corner on output ports:

.. code-block:: text

   SS func setup worst     -6.3 ps  total      -12.3 ps  FAIL
   Endpoint: shift_data[10] (output port clocked by clk)

Flat timing counts the top's output budgets from the mean clock arrival of
the whole block, which the partitions hold, while the top alone counts them
from its own registers. The clock tree balances the column registers against
the latest register of each partition, as the partition's view gives it, and
put them 40 ps after the partitions' mean (487.6 against about 447 ps at SS),
past the plan's 30 ps. A repair of the output ports at the clock tree stage
with 25 ps taken off their budget still left -5.5 ps after routing, because
flat timing also loses most of the clock reconvergence credit that the top
alone gets on these paths (14.7 ps against 46.5 ps). The fix was to move the
partitions instead: ``flow/spare/cts.tcl`` puts one buffer (BUFx4, LVT) ahead
of each partition's clock pin after the tree is built, and repairs again.

==========================  ==========  =============  =========
flat, slow corner           first top   outputs        partition
                                        repaired       clocks later
==========================  ==========  =============  =========
setup worst (ps)            -6.3        -5.5           +11.2
hold worst (ps)             +3.4        +5.9           +22.3
top registers (ps, late)    478 to 495  478 to 496     479 to 494
partition registers (ps)    432 to 481  432 to 480     463 to 512
==========================  ==========  =============  =========

The top alone then routed with +10.5 ps of setup and +8.3 ps of hold, and flat
timing passes at every corner (fast corner hold +8.0 ps). The 1.0 build does
not have this step.

Sign-off
========

In the release 1.1 run (``release.rst``) ``drv_stripe-spare`` gave SIGNOFF
PASS with 29 checks, with +27.0 ps of setup at SS and +8.1 ps of hold at FF.
``drv_top-spare`` gave SIGNOFF OPEN with 28 checks passing, on the two rows
that the 1.0 top has open (control mutants 13 of 20 and the command's IR
item), at +22.9 ps of setup and +8.0 ps of hold. The ``frozen`` check found 0
changes of ports, pins and outline against the 1.0 routed layout at both
levels. Every project check passed on the spare base: flat timing (+11.2 ps
at SS, +8.0 ps of hold at FF), clock insertion at most 511.5 ps with 48.2 ps
of skew across the block, SLVT 19.5% and 15.2%, utilization at start 63.3%,
the scan shift through all 4 and 18 chains, the four-state simulation, the
round trip (31 cycles) and the top's grid drop (0.967% and 1.210%).
