==========================
Configuration ring repair
==========================

Two faults of the configuration ring were mended in every build, and every
build was laid out again from synthesis with the repair.

Status load
===========

Each ring segment loads the status that the clk side captured into its status
field when the update's acknowledge comes back. The load overwrote the field
whatever the ring had shifted since the update, so a host that shifted the
next image within about four ``ring_clk`` cycles of an update, or while the
acknowledge waited for the end of a ``rst_n`` or for a stopped ``clk``, got
bits of its image changed. The segment now keeps a ``moved`` flag, set by
every shift and cleared when an update is accepted, and loads the status only
while it is clear and the ring is not shifting (``rtl/drv_ring_segment.sv``).
Every segment is this module, so the top and all four partitions take it in
every build.

The ring's unit bench (``make unit-top``, now a CI step, and ``make
grade-unit-top`` on the grade's copy) checks each image bit for bit:

=================================================  ================  =========
case                                               before            after
=================================================  ================  =========
full image 0 idle cycles after an update           2 bits changed    pass
scoped image 0 idle cycles after an update         3 bits changed    pass
scoped image 1 idle cycle after an update          1 bit changed     pass
full and scoped, 1 to 3 idle cycles, other cases   pass              pass
full image during a 55 ns ``rst_n``                4 bits changed    pass
full image with ``clk`` stopped across the update  43 bits changed   pass
=================================================  ================  =========

After the repair the bench passes with 3,483 checks at seeds 1 to 4, and the
locked bench passes every run at both levels of every build (CI, and the
sign-off runs below).

Ring budgets
============

Stripe S's ``ring_sdo`` drives stripe S + 1's ``ring_sdi`` without a register
between, and the partition budgeted both at 2.2 ns against the 5 ns
``ring_clk``. An output that meets 2.2 ns may leave 2.8 ns after the clock,
while the next input is assumed to arrive by 2.2 ns, so the two budgets left
-0.6 ns for the top's wire. ``ring_sdo`` now leaves between 0.1 and 1.0 ns
after the partition's mean ``ring_clk`` arrival in both modes, which leaves
the top 1.2 ns for the wire and the clock difference on each hop, and 0.1 ns
of clock difference for hold. The partition's sign-off configuration holds
the SDC to it.

In the frozen partition's sign-off run of the release run below, at SS,
``ring_sdo`` leaves 0.48 ns after the mean arrival (slack +0.50 ns against
the 1.0 ns), behind nine hold buffers that the flow added for the 0.1 ns at
FF, where every output of the partition holds by at least +51.7 ps.

Outline
=======

The first sign-off run after the repair (``make signoff RECORD=1`` in a
clean clone of ``713d33d``) failed the frozen partition on the locked
outline::

    FAIL  goals        0 of 1 items passed, 0 s
            fail die_area_um2: 31731 (at most 31718)

The partition's floorplan sized the outline anew from each synthesis, and
the repair's cells (12,656.4 um2 against 12,648.4) made the die two sites
wider, 245.862 um instead of 245.754 um. The spare base and the grade take
their outlines from this one, so all three would have moved. The floorplan
now sets the outline that was frozen with the RTL, and the utilization at
start moves instead (63.0%). The run was stopped and started again from a
clean clone of the fix, ``9a162d8``.

Speed grade top
===============

CI on a clean clone of ``713d33d`` (the repair with its budgets) printed "ci:
49 passed, 1 failed" after 1,741 s. Every layout routed, and every check
passed but the grade top's layout check, at -14.5 ps of setup against the
detector outputs' 390 ps (330 ps and the 60 ps that the top's own view kept
in hand for flat timing):

::

    FAIL drv_top-1500: setup_slack_ps -14.5

The paths were ``det_data`` from the packer's head copies
``output_select[0]`` to ``[3]``, which the placer had put at x 317 to 325
um, 60 um west of where the release's build had them (375 to 384 um). The
mux behind each copy followed them, and the data path to the east pins grew
by 22 ps. The ring repair changed no RTL of the packer. It changed the top's
ring segment, and the placement moved with the netlist.

Two fixes were tried on this layout before the margin was changed:

- Letting the repair after routing spend more area for each picosecond left
  the worst path at -14.5 ps: the paths had no step left that gained.
- Keeping the packer's output stage east of x = 370 um put the head copies
  back, but the placer then took ``u_pack.beat_ready`` into the column, and
  ``det_ready`` to it read -161 ps after the tree. Dropped.

The outputs now keep 30 ps in hand in the top's own view instead of 60. The
margin exists for flat timing, which checks the detector's real 330 ps from
the block's mean arrival and reads these outputs worse, because its
reference register sits in a partition and shares less of the packer's clock
path (14.1 ps of reconvergence credit on ``det_data[68]`` in flat timing,
against 37.4 ps on ``det_data[23]`` in the top's view of the failing layout).
With 30 ps:

===============================  ==================  ==================
figure                           60 ps in hand       30 ps in hand
===============================  ==================  ==================
flow, routed, setup at SS        -14.5 ps            +10.4 ps
sign-off slack check, setup      not run             +16.9 ps
sign-off slack check, hold       not run             +10.5 ps
flat timing, SS setup / FF hold  not run             +10.3 ps / +10.0 ps
===============================  ==================  ==================

Flat timing's worst path is now ``det_data[68]`` from
``u_pack.output_data[0][68]``, at +10.3 ps against 330 ps. These figures are
of the layouts of ``2411100``, whose partition had the outline that was sized
anew (see "Outline").

With the frozen outline (CI on a clean clone of ``9a162d8``: "ci: 50 passed,
0 failed"), the grade top routed at +11.6 ps, but flat timing missed on the
pixel inputs::

    SS func setup worst     -4.3 ps  total       -9.4 ps  FAIL

from ``pix_test_data[30]`` to ``u_join.u_test.out_data[30]``. The chip's 300
ps count from the block's mean arrival, which flat timing takes from the
partitions' registers, and here it came about 19 ps after the top's own
(the partitions' sinks at 445.9 to 481.8 ps, the top's at 433.3 to 452.5 ps).
The pixel inputs now keep 20 ps in hand in the top's own view as well
(``912ce41``):

===============================  ==================  ==================
figure                           inputs 300 ps       inputs 320 ps
===============================  ==================  ==================
flow, routed, setup at SS        +11.6 ps            +10.4 ps
flat timing, SS setup            -4.3 ps             +10.5 ps
flat timing, FF hold             +9.5 ps             +8.7 ps
===============================  ==================  ==================

In that flat run the four partitions' ``ring_clk`` sinks lie between 207.0
and 212.3 ps at SS, so the receiving partition of a direct ring hop is at
most 5.3 ps later than the sending one, against the 0.1 ns that its budget
leaves for hold.

Release run of release 1.0
==========================

One ``make signoff RECORD=1`` ran in a clean clone of ``9a162d8`` beside the
locked limits, with an empty build folder. Its verdicts, and the project's
checks that failed::

    SIGNOFF PASS drv_stripe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN drv_top (not signed off): 27 passed; open: mutants, ir; not applicable: frozen, antenna, rebuilt, faults, record
    SS func setup worst     -2.2 ps  total       -2.2 ps  FAIL
    SIGNOFF FAIL drv_stripe-eco (not signed off): 26 passed; failed: frozen, slack, clocks; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF FAIL drv_top-eco (not signed off): 26 passed; failed: levels; open: mutants, ir; not applicable: frozen, antenna, rebuilt, faults, record
    signoff: failed: flat-timing eco-signoff

The changed top failed ``levels`` only, because the changed partition's
report says FAIL. Flat timing of the changed build read +3.0 ps at SS and
+5.8 ps of hold at FF.

Three misses are new with the repaired layouts, and ``signoff/pending`` lists
them with their causes:

- Flat timing of the frozen build, -2.2 ps on ``det_data[53]``. The top's own
  view met it (+27.1 ps of setup in its sign-off). The block's mean arrival,
  from which the detector's 330 ps count, is pulled early by the partitions'
  clocks (400.3 to 428.4 ps at SS against the top's 425.1 to 441.8 ps), so
  flat timing leaves the outputs less. In the development folder, the frozen
  top with 30 ps in hand on these outputs, as the speed grade keeps, routed
  at +27.9 ps and read +19.9 ps in flat timing at SS and +8.5 ps of hold at
  FF. It was not landed, since it lays every top out again after this run.
- Hold of the changed partition, -6.2 ps on ``wr_apron_data[22]`` to
  ``apron_data[22]``, and its clock slew, 62.0 ps at TT on three pins. The
  layout ECO clocks each new register from the least loaded leaf within 15
  um, and near the ring segment eight of the floor registers went to one
  leaf, 47 to 55 sinks. Its edge came later and slower, and the ECO repairs
  only new cells and the nets that it edits. The flow's own extraction read
  +1.9 ps of hold, under its 8 ps margin.
- The changed partition's ``frozen`` check named the 67 gates that the ECO
  removed from the old frozen netlist, which the new synthesis names
  otherwise. The list now comes from the ECO stage's report of this build (72
  cells), and ``--only frozen`` passes on the same layout (7 of 7).

Repair of the release run's misses
==================================

Clock leaves of the layout ECO
------------------------------

The layout ECO (``flow/eco/patch.tcl``) now lets a clock leaf take at most
three of the new registers before it searches a wider circle (15, then 30,
then 60 um), and the leaves that clock an input port's first register take
none. Those leaves are found by following each input port through its input
and hold buffers to register D pins, and there are 38 of them. Their arrival
sets the hold of the port budgets, which the frozen partition meets by about
1 ps at sign-off. The floor registers near the ring segment now spread over
leaves that had room: at most 3 new sinks on a ``clk`` leaf, and 6 on each
of the four ``ring_clk`` leaves that clock no port register.

One ``signoff run --only slack,clocks,frozen`` of ``drv_stripe-eco`` on the
new layout in the development folder gave::

    PASS  frozen       7 of 7 items passed, 192 s
    FAIL  slack        36 of 37 items passed, 346 s
            fail pending/*: nothing fails under the pending row drv_stripe-eco:slack: remove the row
    FAIL  clocks       16 of 17 items passed, 1194 s
            fail pending/*: nothing fails under the pending row drv_stripe-eco:clocks: remove the row
    figures: period_ns=0.7407 setup_slack_ns=0.029986 hold_slack_ns=0.000494

Both rows are gone from ``signoff/pending``.

===============================  ==================  ==================
figure                           release run         leaf limit
===============================  ==================  ==================
most new sinks on one leaf       8 (47 to 55)        3 on ``clk``, 6 on
                                                     ``ring_clk``
hold at FF, sign-off             -6.2 ps             +0.5 ps
setup at SS, sign-off            +29.9 ps            +30.0 ps
clock slew at TT, sign-off       62.0 ps             53.8 ps
flow, routed, setup and hold     +20.0, +1.9 ps      +20.0, +8.4 ps
cells added, nets rerouted       610, 840            641, 882
===============================  ==================  ==================

The worst hold path is still ``wr_apron_data[22]`` to ``apron_data[22]``,
whose leaf now takes no new sink. It reads +0.5 ps against the frozen
partition's +1.4 ps, because the port budgets count from the mean arrival of
all sinks, which the new registers move. The flow's extraction reads this
kind of path about 7 ps better than sign-off's, so its 8 ps hold margin
leaves the port inputs only a few tenths of a picosecond at sign-off. That
is a weak point of both partitions, not a miss.

Output budget of the frozen top
-------------------------------

The frozen top now has a detailed routing script of its own
(``flow/top/detail_route.tcl``). It is the common script with the detector
and shift outputs held to 370 ps of output delay, 40 ps less than their
budget, through the repair after routing. The top's view read these outputs
about 30 ps better than flat timing, so a 30 ps margin, as the grade keeps in
its constraints, would leave flat timing nothing. The margin sits in the
routing step and not in the SDC, so synthesis, pins, placement and the clock
tree stay as they were. A change of the SDC was tried first: it synthesized
the top again, and the pin placer moved 450 of the 488 top pins. The spare
top takes its pins from the frozen top, so the grade top, which takes them
from the spare top, then routed at -27.2 ps on ``det_data``. With the
routing script, the spare top and the grade top rebuilt from the new frozen
top come out with the same DEF as before, byte for byte.

===============================  ==================  ==================
figure                           release run         routing margin
===============================  ==================  ==================
flow, routed, setup and hold     +18.4, +10.4 ps     +17.6, +10.7 ps
repair after routing, outputs    none                -12.1 ps in the
                                                     tighter view, then
                                                     +9.0 ps
flat timing, SS setup            -2.2 ps             +7.6 ps
                                 (``det_data[53]``)  (``det_data[3]``)
flat timing, FF hold             +8.5 ps             +8.5 ps
===============================  ==================  ==================

The flat-timing row is gone from ``signoff/pending``.

Input buffer of the speed grade's top
-------------------------------------

The first ``make signoff-1.2 RECORD=1`` after the repair, in a clean clone of
``5b174b1``, ran 3,397 s and ended with ``signoff-1.2: failed:
drv_top-1500``::

    SIGNOFF PASS drv_stripe-1500: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    FAIL  electrical   12 of 13 items passed, 114 s
            fail port_buffers: 1 ports meet logic with no buffer or pad between: ring_shift
    SIGNOFF FAIL drv_top-1500 (not signed off): 27 passed; failed: electrical; open: mutants, ir; not applicable: antenna, rebuilt, faults, record

Placement buffers every input, but the setup repair that follows removes
buffers (176 in the grade top), and in the grade's top ``ring_shift`` was
left driving an AND gate of the repaired ring segment. In the other tops a
buffer of the repair happened to stand at every input. The tops' routing
script (``flow/top/detail_route.tcl``) now puts a buffer on every input whose
net reaches anything but a buffer, before routing, and the grade's top routes
by it too, with no output margin of its own since its SDC keeps one. The
frozen top has no such input and comes out byte-identical to the release
run's. The grade top got one buffer and reads +10.3 ps of setup and +8.7 ps
of hold in the flow (+10.4 ps and +8.7 ps before). The placement
script itself is left as it is, since a change there would lay out every
level again.

One ``make signoff-1.2 RECORD=1`` in a clean clone of ``9583f3b``, with the
buffer, ran 3,740 s and ended with ``signoff-1.2: failed: drv_top-1500`` on a
new miss::

    SIGNOFF PASS drv_stripe-1500: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    FAIL  slack        35 of 36 items passed, 118 s
            fail setup/func/SS: -0.000817 ns (at least 0), pix_ref2_data[23] to u_join.u_ref2.out_data[23]$_DFFE_PP_/D; 1 of 16586 endpoints miss, by 0.000817 ns in all
    SIGNOFF FAIL drv_top-1500 (not signed off): 27 passed; failed: slack; open: mutants, ir; not applicable: antenna, rebuilt, faults, record

The electrical check passes now. The new route of the grade top reads
+10.3 ps in the flow, which repairs it with 10 ps in hand, so sign-off's
extraction reads this pixel input about 11 ps worse than the flow's, where
the earlier routes of the grade showed 4 ps. ``signoff/pending`` lists it as
``drv_top-1500:slack``, and ``signoff run --only slack`` on the same layout
then reads it as open. Flat timing of the grade reads +3.8 ps at SS and
+8.7 ps of hold at FF (+10.5 and +8.7 before). Not tried yet: a larger setup
margin in the grade top's repair after routing, or a repair that counts the
pixel inputs' wires as sign-off extracts them.

Setup margin of the speed grade's top
-------------------------------------

The missed path starts at the input budget's reference register, whose
clock the SDC counts the pixel inputs' 320 ps from. On the same layout the
flow and sign-off read it as follows::

    flow:      reference clock 461.5 ps, data 241.7 ps, capture clock 408.1 ps, slack +13.0 ps
    sign-off:  reference clock 470.4 ps, data 252.3 ps, capture clock 414.2 ps, slack -0.8 ps

Sign-off's extraction adds about 9 ps to the reference register's clock and
10 ps to the data path, and only 6 ps to the capture clock, so a pixel input
loses some 14 ps between the two views. The 18 endpoints that sign-off read
under 10 ps were all pixel inputs. The grade top's repair after routing
(``flow/grade/detail_route.tcl``) therefore keeps 25 ps of setup in hand
instead of 10. Its first round reached +18.6 ps and the second was undone
for too little gain. Only the grade top's routing stage was redone, so every
other layout is unchanged.

===============================  ==================  ==================
figure                           10 ps in hand       25 ps in hand
===============================  ==================  ==================
flow, routed, setup and hold     +10.3, +8.7 ps      +18.6, +8.7 ps
flow, ``pix_ref2_data[23]``      +13.0 ps            +31.5 ps
endpoints under 25 ps (flow)     197                 32
sign-off setup, SS               -0.8 ps             +16.1 ps
sign-off hold, FF                +8.4 ps             +8.4 ps
flat timing, SS setup / FF hold  +3.8 / +8.7 ps      +13.3 / +8.7 ps
===============================  ==================  ==================

The sign-off figures of the new route come from ``signoff run
signoff/drv_top-1500.toml --only slack`` on the development build, which
failed only because the ``drv_top-1500:slack`` row no longer had anything
to list::

    fail pending/*: nothing fails under the pending row drv_top-1500:slack: remove the row
    figures: period_ns=0.6666 setup_slack_ns=0.016067 hold_slack_ns=0.00844

The row is removed. The release run of ``b0fe4c6`` then built the same
layout from a clean clone, byte for byte, and its whole sign-off of
``drv_top-1500`` read the same +16.1 ps of setup and +8.4 ps of hold, with
only the two rows of every top open (``release.rst``, "Release 1.2 with the
ring repair").
