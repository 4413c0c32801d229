========================================
Arbitration change, ECO on the partition
========================================

The arbitration change leaves a reference whose peak height is under the
partition's floor out of the vote (specification, "Vote with a floor
(arbitration change)"). It went in as a functional ECO on the frozen
partition's routed database, so the outline, the pins, the macros and every
frozen cell stay where they were, and the top keeps its own layout. All four
instances of the top, ``u_stripe0`` to ``u_stripe3``, take the changed
partition, since they are one hardened block.

What changed
============

The RTL change (``eco/rtl.patch``) touches four modules. The partition wires
the ring segment's floor, which the frozen build left open, compares the three
heights with it in the cycle in which the fit completes, and carries the three
weak flags through the pending set with the row. The lane delays the flags
alongside the resampler like the test pixel, and ``drv_median_vote`` picks the
voted reference by the specification's table into the same register as
before, so no latency changes. The median itself is now three parallel
compares and a one-hot select: with the old two-step median and a select
behind it, an estimate of the vote path without wires went from +18.4 ps to
-4.7 ps. No frozen register was renamed.

The floor now crosses from ``ring_clk`` into ``clk``, so the change brings its
own constraint file (``eco/constraints.patch``) with the same bound as the
status's crossing. Without it, synthesis timed ``config_held`` to
``floor_level`` as a path of one clock and reported the clock missed by 128
ps, and the layout showed a false hold miss of -38.5 ps at ``floor_level[19]``.

The tests (``eco/tests.patch``) add the floor to the model, a ``floor`` case
of three swaths of 1, 3 and 2 rows whose floors are set from the model's own
heights, and a ``+test=floor`` run of the testbench that writes each swath's
floors through the ring. The first swath runs on the floors' reset value,
with the top segment configured by scoped updates alone, and the ``gaps`` run
now configures the same way. The generator fails unless every row of the
vote table occurs, each partition averages each of its three pairs at least
once, and the reset value matters in every partition:

==========================================  =====
(row, partition) pairs                      count
==========================================  =====
no reference weak                           6
one weak                                    12
two weak                                    3
all three weak                              3
a height exactly on its floor               4
==========================================  =====

The patched bench passes all 12 runs on the patched RTL in Verilator and in
the simulator (41.5 s in all, the floor run 4.2 s), and the frozen RTL fails
the floor run.

How the layout was patched
==========================

``make eco-synth`` synthesizes the patched RTL with the frozen script and the
change's constraints (78,294 cells, against 77,857 frozen; the estimate meets
the clock with 12 ps to spare). ``scripts/eco_patch.py`` then compares the
frozen and the changed netlists by random simulation of every endpoint from
equal register, port and macro values. It found 8 changed endpoints (the D
pins of ``median_reference``) and 66 new registers (``fitted_weak``,
``pending_weak``, ``rs_weak``, ``weak_delay``, ``floor_level`` and
``config_held``), and wrote the odb edits that rebuild their cones from the
changed netlist, reusing a net of the routed layout wherever that already
computes the same signal. The ECO stage (``flow/eco/patch.tcl``) applies the
edits to ``build/drv_stripe/12_final.odb``, sweeps the gates left without a
load, places each new cell at the centre of what it connects to, and
legalizes with every frozen cell locked. Repair then works on the new cells
and nets alone, with the rest dont_touch, before an incremental global and
detailed route and the flow's own post-route repair. The frozen final stage
and view scripts then run unchanged on the result.

======================================  ========
figure (``reports/eco_counts.txt``)     value
======================================  ========
cells added by the edits                386
cells added by repair                   48
cells removed                           67
cells resized or moved                  0
nets rerouted                           638
new registers                           66
======================================  ========

After routing, the flow's own figures are +6.6 ps of setup at SS and +8.3 ps
of hold at FF (frozen: +23.0 and +8.3), with no router violation, no unrouted
net and no open supply pin. The worst setup path is now the new one from
``u_peak_fit.heights`` through the 24-bit compare to ``fitted_weak``. The
partition's abstract (LEF) is identical to the frozen one. ``eco_patch.py
compare`` found all 95,219 shared cells and the 16 macros in place and the die
and 583 pins unchanged. ``eco_patch.py verify`` compared 18,146 endpoints of
the routed netlist with the changed netlist by simulation and found none
different, and ``make eco-equiv`` proved the routed netlist equal to the
patched RTL (exit 0, in about half a minute).

Two sign-off runs sent the ECO stage back
=========================================

The first whole run of ``signoff/drv_stripe-eco.toml`` failed on the
parasitics and, through them, on power, IR drop and one hold path:

::

    FAIL  parasitics   0 of 3 items passed
            fail SS: 139 of 96085 loaded nets have no or partial parasitics (unrouted or open?): clknet_leaf_159_clk, ...
    FAIL  slack        34 of 36 items passed
            fail hold/func/FF: -0.003049 ns (at least 0), u_control.fitted_weak[2]$_DFFE_PP_/QN to u_control.pending_weak[2]$_DFFE_PP_/D
    ERROR power        error run: the parasitics do not fit the layout (net u_ring.floor_level\[9\]$_SDFFE_PP0P_ not found)

The new cells had been created with their netlist names as they stand, while
the netlist reader stores the frozen cells' brackets escaped. Written to DEF
unescaped, a reader takes ``[9]`` for a bus index, so the new registers' pins
did not match the extracted nets. The ECO stage now escapes the brackets of
new cells. In the second run the parasitics, power, IR drop and every slack
passed, but the clock slew did not:

::

    FAIL  clocks       14 of 16 items passed
            fail slew/func/TT: 68.709 ps (at most 60), u_ring.floor_level[23]$_SDFFE_PP0P_/CLK; 77 of 16648 pins over

Every new register had been hung on the leaf of its nearest peer, and one
leaf went from 50 to 77 sinks (the median leaf has 51). The ECO stage now
gives each new register the least loaded leaf of its peers' tree within 15
um, so no leaf gains more than a few sinks. That cost setup margin on the new
compare path, whose start and end now sit on different leaves (+23.0 ps to
+6.6 ps in the flow's figures).

================================  ==========  ============  ==========
sign-off item                     first run   second run    third run
================================  ==========  ============  ==========
parasitics                        139 nets    pass          pass
hold, FF                          -3.0 ps     pass          pass
clock slew, TT                    pass        68.7 ps       51.0 ps
power and IR                      error       pass          pass
================================  ==========  ============  ==========

The whole ECO, from the changed netlist to the views, takes under two
minutes on 8 threads, and it gives the same layout when run again.

Sign-off
========

The third whole run of ``signoff run signoff/drv_stripe-eco.toml --record``,
on the layout of commit ``5d4a975``, passed every check:

::

    PASS  frozen       7 of 7 items passed, 702 s
            note: placement: frozen.except allows 67 changes
            note: clock_tree: frozen.except allows 66 changes
    PASS  slack        36 of 36 items passed, 637 s
    PASS  clocks       16 of 16 items passed, 2490 s
    PASS  drc          3 of 3 items passed, 1788 s
    PASS  goals        2 of 2 items passed, 0 s
    SIGNOFF PASS drv_stripe-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

=========================  ===============  ==================
figure                     frozen build     arbitration change
=========================  ===============  ==================
setup slack, SS            +30.2 ps         +29.1 ps
hold slack, FF             +6.3 ps          +6.8 ps
clock slew, TT             46.3 ps          51.0 ps
clock skew                 40.1 ps          39.7 ps
power, TT                  145.9 mW         146.1 mW
IR drop                    0.27%            0.32%
mutants, all / control     93% / 95%        90% / 95%
cells synthesized          77,841           78,278
=========================  ===============  ==================

Its 66 ``except`` entries for the clock tree are the new registers by name,
and its 67 for the placement are the removed cells of
``reports/eco_removed_cells.txt``, which the ECO stage writes and which was
the same in every run.

The top with the changed partition (``signoff/drv_top-eco.toml``) ran every
check but drc, lvs and mutants, the three longest, while the partition's run
was still going. Setup (+19.1 ps, frozen +19.5), hold (+8.0 ps), the clock
tree, routing, crossings, the bench and gatesim passed. Its ``levels`` check
failed, and its power check read only the top's own 32.1 mW, because the
partition's run had emptied its report folder when it started and wrote
its verdict only after the top's run had read it; power, IR and levels were
run again once the partition's report stood: 616.4 mW (frozen 615.7), the
command's IR item 5.91% on VDD and 5.74% on VSS from the same one-node model
of each partition as the frozen top's (``runs/ir.rst``), and ``levels``
passed. ``make eco-grid-drop``, our own check of the top's grid with the
changed partitions' power, read 0.967% on VDD and 1.211% on VSS against 2%,
and 0.324% inside the partition. The mutant bars of
the changed top were measured in a CI run on a clean checkout of ``5d4a975``:
24 of 30 over all modules (bar 26) and 12 of 20 in control logic (bar 14).
Three of the six survivors of the first bar are the frozen top's, and two
were new: a stuck low bit of one operand of a pair sum of the new vote in
``u_stripe2``, whose pair the first floor case never averaged in that
partition, and an inverted bit of the floor's reset value in ``u_stripe3``,
which every run overwrote with a full ring update before its first swath.
The floor case and the runs' configuration were changed as described above.
Each mutant, applied by hand to one partition, now fails ``test=floor`` (868
and 1,910 mismatches), and the command's mutant check on the patched copy
caught 26 of 30, the bar, and 12 of 20 in control logic as before (a run of
17.6 minutes). The bench figures of both configurations were recorded again
with the new case (``--only lock,design,bench --record``); the partition's
whole sign-off run above used the first floor case.

What is weak or unchecked
=========================

- The 66 new registers were plain flip-flops, off the scan chains, in the
  layout of ``5d4a975``. They are scan flops on the chains since (section
  "The new registers on the scan chains" below).
- The rule that a floor written after a row's fit leaves that row alone is
  exercised where the new floors arrive with 378 detector beats of the
  previous swath's last row still to come. That margin is printed, not
  asserted.
- Only floors under 2^19 show the reset value in the floor run; above that
  all three references are weak and the vote is the median again.
- Floors change only between swaths with the input held, and the floor run
  has no stalls or gaps.
- The edit list finds changed endpoints by simulation, so a change seen only
  in rare states could be missed; the equivalence check would then fail.
- ``eco_patch.py`` has not met an ECO that changes an output port, removes a
  register or renames one; this change does none of them.
- The lane's unit bench needed its new input tied (``eco/tests.patch``); the
  partition's and the top's unit benches were not rerun on the change.

The new registers on the scan chains
====================================

The 66 new registers went in as plain flip-flops at first, off the scan
chains. The ECO stage now builds each of them as its scan twin (``SDFHx1``
for the ``DFFHQNx1`` that synthesis gave), as the frozen flow's scan swap
does, and stitches it into a chain of its own clock once the new cells have
legal places. A new register goes into the link where it adds the least wire,
that is between a stitched flop and the cell that drives that flop's scan
input, so it lands between two neighbours of its own domain and no chain end
moves. Counted between cell centres at their legal places, the 66 registers
added 47.5 um of scan wire in all, 18.4 um at most for one ``config_held`` bit
on the sparse ``ring_clk`` chain. The stage traces every chain before the
edits and after routing into ``reports/eco_chains.txt``, and it fails unless
the chains grew by exactly the new registers:

=====  ==========  ======  =====
chain  clock       before  after
=====  ==========  ======  =====
0      clk         5491    5521
1      clk         5492    5503
2      clk         5492    5493
3      ring_clk    107     131
=====  ==========  ======  =====

Every leaf of the frozen ``scan_en`` tree drives 16 enables, the limit,
but one, which drives 6, so the new registers get leaf buffers of their own,
of the tree's own kind (``BUFx4``). The stage groups the nearest registers
five times, into 14, 14, 14, 14 and 10, and hangs each leaf on the nearest
net of the tree above the leaves that still has room under 16 loads (the
root's net took three and a second-level net two). The new leaves are kept
from repair as the frozen tree's buffers are. Reset synchronizers are on the
frozen chains too, with only the rule that no chain ends on a first stage,
and none of the new registers is a synchronizer stage.

The ECO stage's figures, before and after the change:

======================================  ======  =====
figure (``reports/eco_counts.txt``)     before  after
======================================  ======  =====
cells added                             434     453
cells added by the edits                386     386
cells removed                           67      67
cells resized                           0       0
cells moved                             0       0
nets rerouted                           638     694
new registers                           66      66
======================================  ======  =====

Of the 453 added cells, 5 are the new leaf buffers and 62 came from repair.
After routing, the flow read +23.0 ps of setup at SS and +8.3 ps of hold at
FF (before +6.6 and +8.3). ``make eco-stripe-check`` gave::

    eco_patch: 18146 endpoints compared, 0 differ
    cells in both 95219, macros 16, moved 0, resized 0, only in frozen 67, only in ECO 453
    die area same, pins 583 same

and the partition's abstract was identical to the frozen one. The scan shift
runs through every chain of the partition and of the top with the changed
partition (``make eco-scan-shift``)::

    scan shift drv_stripe: PASS, 4 chains, 5596 bits checked in 5561 cycles
    scan shift drv_top: PASS, 18 chains, 50039 bits checked in 6870 cycles

``make eco-check-floorplan`` holds the changed partition's routed DEF, with
the frozen floorplan and top, to the floorplan and scan targets. It reads
the routed nets' connections only, and not their wires::

    PASS  stripe: every scan flop is on a chain (16648 of 16648)
    PASS  stripe: scan_en tree reaches 16712 enables with fanout 16 at most (limit 16)
    check_floorplan: 0 failed

On a copy of the DEF in which the scan input of ``u_ring.floor_level[15]``
was taken off its net, the same check failed with exit 1::

    FAIL  stripe: chain 0 runs from scan_in[0] to scan_out[0] (4607 flops)
    FAIL  stripe: every scan flop is on a chain (15734 of 16648)
    check_floorplan: 2 failed

``make eco-equiv`` proved the routed netlist equal to the patched RTL with
``scan_en`` held at 0 and the scan outputs removed ("EQUIVALENT (exit 0)").
The sign-off command on the frozen, slack, electrical and clock checks gave::

    PASS  frozen       7 of 7 items passed, 298 s
    PASS  electrical   13 of 13 items passed, 550 s
    PASS  slack        36 of 36 items passed, 554 s
    PASS  clocks       16 of 16 items passed, 2154 s

Setup and hold pass in both modes at every corner. The worst hold is +4.4 ps
at FF in both modes (the whole run above read +6.8), on the frozen
input path from ``wr_data[255]`` to ``word_data[255]``. Setup is +30.2 ps at
SS in the functional mode and +419 ps in the shift mode, and the clock slew is
51.8 ps at TT.

The ``goals`` check of the same run stopped with an error, because the
outline goal of the locked limits (``die_area_um2``) is measured by the
``placement`` check, which that selection left out::

    ERROR goals        2 of 3 items passed, 0 s
            error die_area_um2: this run measured no figure die_area_um2; ...

Run with ``--only frozen,placement,goals``, every goal passed::

    PASS  placement    4 of 4 items passed, 74 s
    PASS  frozen       7 of 7 items passed, 278 s
    PASS  goals        3 of 3 items passed, 0 s

This closes the first point of "What is weak or unchecked" above. The other
checks of the sign-off command, the partition's views at the top, and the
top's own runs were not repeated on this layout. The new leaf buffers hang on
the upper levels of the ``scan_en`` tree, so their enables see a shorter tree
than the frozen leaves' do. ``scan_en`` is held in both sign-off modes, and
the flow bounds its paths to 7 ns, so this was not timed further.

DRC and LVS of the changed top
==============================

The changed top's merged GDS (the frozen top with the changed partition's
GDS in all four instances) had its first DRC and LVS run with ``signoff run
signoff/drv_top-eco.toml --only drc,lvs``. The GDS was copied aside when the
run started, from the changed layout before its scan stitch, and the layout
was rebuilt with the stitched chains 13 minutes into the run. The LVS began
about a minute after the start and so read the GDS before the stitch, while
the DRC cut its windows 16 minutes after the start (``deck.drc`` and
``window0.gds`` are dated then), from the GDS with the stitched chains. Both
checks passed::

    PASS  lvs          7 of 7 items passed, 1844 s
            note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
            note: traced to their pins, and not checked inside: drv_stripe
    PASS  drc          3 of 3 items passed, 5577 s
            note: the deck ran on 308 of the die's 1540 windows; --seed draws others
            note: 360161 markers lie in 14 rules that stock blocks break too, and are not judged

The DRC took 93 minutes against 67 for the frozen top, because a mutant run
and the layout ECO shared the machine with it.

Whole sign-off of the changed partition with its chains
=======================================================

``signoff run signoff/drv_stripe-eco.toml`` ran whole on the layout with the
stitched chains (commit ``928fb07``, layout of ``30e76b7``) under the locked
limits with the outline goal. It passed in 47 minutes:

::

    PASS  frozen       7 of 7 items passed, 711 s
    PASS  mutants      2 of 2 items passed, 780 s
    PASS  lvs          7 of 7 items passed, 1068 s
    PASS  drc          3 of 3 items passed, 1681 s
    PASS  ir           2 of 2 items passed, 2434 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS drv_stripe-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

==========================  ===================  ===================
figure                      before the stitch    with the chains
==========================  ===================  ===================
setup slack, SS             +29.1 ps             +30.2 ps
hold slack, FF              +6.8 ps              +4.4 ps
clock slew at TT            51.0 ps              51.8 ps
IR drop, VDD and VSS        0.32%, 0.24%         0.33%, 0.24%
power on the workload       146.1 mW             146.1 mW
mutants, all and control    90% and 95%          93% and 95%
registers proved equal      16,582               16,648
die area (goal 31,718)      not a goal then      31,717 um2
cells added (goal 1,000)    434                  453
==========================  ===================  ===================

The worst hold path is the frozen input path from ``wr_data[255]`` to
``word_data[255]``, as in the frozen build (+6.3 ps there). The figures stay
within the record's bounds of ``runs/signoff.csv``, which still holds the
first run's figures.

The project's own checks on the stitched layout gave::

    check_floorplan: 0 failed
    scan shift drv_stripe: PASS, 4 chains, 5596 bits checked in 5561 cycles
    scan shift drv_top: PASS, 18 chains, 50039 bits checked in 6870 cycles
    SS func setup worst     10.6 ps  total        0.0 ps
    FF func hold  worst      2.4 ps  total        0.0 ps
    clk       block       72964    365.4    417.1    51.7  insertion 650, skew 120  PASS
    PASS  drv_stripe: SLVT 19177 of 91446 cells, 21.0% (at most 35%; R 60195, L 12074, SL 19177)
    round trip: PASS, round_trip_cycles 31 over 7 patch rows, limit 40
    four state netlist: PASS, 7 control outputs known in all 200 cycles after reset (known from reset cycle 16)

Flat setup reads +10.6 ps at SS against +6.6 ps before the stitch. We did not
trace which path moved.

Whole sign-off of the changed top
=================================

``signoff run signoff/drv_top-eco.toml`` then ran whole, DRC and LVS of the
merged GDS and the mutants included, on the same commit. It is open on the
two listed items only, the same as the frozen top's:

::

    PASS  gatesim      24 of 24 items passed, 519 s
    PASS  clocks       16 of 16 items passed, 872 s
    OPEN  mutants      1 of 2 items passed, 1243 s
            fail control: 65 % (at least 70), 13 of 20 caught (0 others proved equivalent)
    OPEN  ir           0 of 2 items passed, 1322 s
            fail drop/VDD: 5.9111 % (at most 2), 41.4 mV at u_stripe0 (123.453, 65.196)
    PASS  lvs          7 of 7 items passed, 1772 s
    PASS  drc          3 of 3 items passed, 3575 s
            note: the deck ran on 308 of the die's 1540 windows; --seed draws others
    PASS  levels       1 of 1 items passed
    PASS  goals        2 of 2 items passed
    SIGNOFF OPEN drv_top-eco (not signed off): 28 passed; open: mutants, ir; not applicable: frozen, antenna, rebuilt, faults

Setup was +19.0 ps (``u_stripe3/peak_valid`` into the solver) and hold +8.0
ps, the clock slew 35.9 ps at TT, and the power 616.4 mW on the workload. The
mutants over all modules were 26 of 30 (bar 26), and in control logic 13 of
20 with the window run (12 of 20 by the design's own bench); the survivors
are the frozen top's seven. ``make eco-grid-drop`` on this run's power gave
0.967% on VDD and 1.211% on VSS against 2%, 1.544% in all with the changed
partition's 0.333%. Its LVS traced the GDS's metal and vias to the cells' and
partitions' pins (0 opens in 41,411 nets, 0 shorts); the partitions were
checked inside by their own run.
