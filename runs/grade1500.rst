==========================
Speed grade 1500: closure
==========================

The speed grade is the metal build's RTL with ``clk`` at 666.6 ps, laid out
again from synthesis in release 1.1's footprint (``make grade-layout``, into
``build/grade``). These are the runs that decided its RTL and layout changes.
Placed figures use ideal clocks and placement parasitics at the slow corner;
``flow/grade/unit_paths.tcl`` groups the endpoints by unit and gives each
unit's worst path.

Trial at 666.6 ps
=================

The first trial synthesized and placed the metal build's RTL unchanged, with
scan flops, clock gates, the 5% derates and 25 ps of uncertainty. The top was
synthesized and placed against the spare base's partition views, since the
grade's partition had no layout yet.

=====================  ================  ================  =================
level                  synthesis cells   synthesis         placed WNS / TNS
                                         estimate
=====================  ================  ================  =================
partition              81,576            -2 ps             -16.9 / -75.2 ps
top                    30,187            +2 ps             -101.9 / -18,667 ps
=====================  ================  ================  =================

The partition's worst units after placement repair:

==============================  ========  ========  ==============================
unit                            worst ps  failing   worst path
==============================  ========  ========  ==============================
lane correlator                 -16.9     8         ``input_reference`` to
                                                    ``product``, a scan flop of
                                                    size 1 driving nine loads
peak fit, covariances           -7.4      16        ``partial_product`` to
                                                    ``scaled``
lane resampler                  -3.3      3         ``bottom`` to ``result``
peak fit, dividers              +0.2      0
==============================  ========  ========  ==============================

The peak fit's curvature and saturation, the long path of release 1.0, did
not show among them: placement repair sized it into the cycle. Every other
unit, the crossbar behind the SRAM reads included, kept more than 17 ps.

The top's worst units:

==============================  ========  ========  ==============================
unit                            worst ps  failing   worst path
==============================  ========  ========  ==============================
detector skid buffer            -101.9    255       ``det_ready`` to the enables
                                                    of ``out_data``, seven
                                                    buffers along the channel
solver, weighted sums           -75.4     138       ``high_product`` to
                                                    ``high_sum``, five products
                                                    in one adder
ports                           -56.0     107       ``out_valid`` to
                                                    ``det_valid``
solver, dividers                -23.3     21        ``high_sum`` to ``partial``,
                                                    the numerator's add, negation
                                                    and select in the load cycle
==============================  ========  ========  ==============================

The detector's 128 output registers lay along 180 um of the east channel
(x from 283 to 468 um, the pins at 542 um), where the placer spread them, so
both the 330 ps output budget and the fanout of ``det_ready``, which arrives
300 ps into the cycle, missed.

Fixes
=====

The solver's sums are cut in the RTL (``eco/grade_rtl.patch``). The products
are added in two stages, stripes 0 to 2 and the rest, then the two parts. The
weight sum is split the same way. The numerator's magnitude is registered
before the dividers load it. That adds two cycles to the solver (16 to 18,
round trip 31 to 33), within the 40 cycles. The locked bench passes every
run on it, with the workload at 998 permille.

The detector's registers were first kept within a strip at the east edge by
a placement region. In the first try the strip was 30 um wide and also held
the pixel side's port registers at the west edge:

============================  ============  ============
run                           placed WNS    placed TNS
============================  ============  ============
trial                         -101.9        -18,667
sums cut, both strips 30 um   -231.5        -485
east strip only, 30 um        +4.8          0
============================  ============  ============

The -231.5 ps was a scan path: the chain's serpentine ended on a fenced
register at the east edge, 400 um from ``scan_out[0]`` on the south edge. A
rule that put the flop nearest the pin last fixed it while strips were in
use. The west strip cost the pixel side 21 ps, since it
pulled the ready registers away from the data registers that the valid inputs
enable, so the west side stays free. The weight sum (-22 ps) was split after
this run.

With the east strip at 30 um the top placed at +4.8 ps and reached -25.8 ps
after the clock tree, but global routing overflowed at the strip's west end.
Four more runs tried to relieve that end; each decided the next:

=====================================  =======  ========  ====================================
strip                                  placed   tree      global route
=====================================  =======  ========  ====================================
30 um, port registers                  +4.8     -25.8     285 gcell edges over at x 511 um,
                                                          usage 36 against 24 tracks
60 um, port registers                  +18.2    -7.7      327 edges over at x 487 um, at most
                                                          7 tracks each
60 um, the whole skid buffer           -49.6    -26.3     2,405 edges over at x 475 to 490 um,
                                                          most with no track left; 747 nets
                                                          must cross x = 480.5 um, where the
                                                          router counts 483 tracks
60 um, whole buffer, padded            -3.0     -2.8      2,466 edges over at x 475 to 490 um
60 um, port registers, padded          +1.0     -22.8     413 edges over at x 480 to 490 um
=====================================  =======  ========  ====================================

Padding gave each kept register half its width again on either side. A
repeat of the whole-buffer run with placement driven by its congestion
estimate placed every cell as before, so that setting was dropped.

The router's message on the whole-buffer run names the cause. The channel between the east
partitions is 11.868 um high, and a cut across it holds 483 tracks. Only the
output entry of the skid buffer is a port register, so with the port
registers in the strip, its second entry and the data that both entries load
cross the strip's end side by side. With the whole buffer in the strip, the
sixteen-to-one read multiplexers of the packer's FIFOs pile up against its
end, partly inside it, and then their inputs cross. A strip at the pins
cannot hold the buffer without one of these.

So the detector's output buffer changed in the RTL instead
(``eco/grade_rtl.patch``, ``drv_out_pack``). Its two entries are taken in
turn, and a head register picks the one that drives ``det_valid`` and
``det_data``. An entry's data loads whenever it is the tail and empty, so
``det_ready`` reaches only the two full flags, the head pointer and the
input's ready register, four flops, instead of the enables of 128 data bits.
The values and order of the detector beats are unchanged: the locked bench
passes every run with the same 33,324 cycles and 998 permille, and the
packer's unit bench passes. The strip, its scan rule and the placement
settings tried with it were dropped, so the top is placed by the spare
base's scripts.

============================  ========  ========  =============================
stage                         WNS ps    TNS ps    note
============================  ========  ========  =============================
detail place                  -53.3               ``output_head`` to ``det_data``
clock tree                    -3.2                ``scan_in[12]`` to stripe 2
global route, before repair   -18.0               13 gcell edges over adjusted
                                                  capacity, all with free tracks
global route                  -4.9                ``scan_in[12]`` and ``[8]``
routed, final                 +2.2      0         hold +10.6 ps, no router
                                                  violations
============================  ========  ========  =============================

The two scan paths start at the south pins with 30% of the period counted
from the block's mean arrival, and reach the partitions' chain heads, whose
setup in the partition's view is 52 ps. Repair after routing met them.

The partition
=============

The partition kept the metal build's RTL. With the 1.1 flow and spare islands
it reached:

================  ========  ========  =====
stage             WNS ps    TNS ps    hold
================  ========  ========  =====
detail place      -16.9     -75.2
clock tree        -0.2      -0.2
global route      -2.9      -11.1
routed, final     +0.8      0         +9.6
================  ========  ========  =====

Global routing left 4 gcell edges over their adjusted capacity with free
tracks, as the spare base did, and the router left no violations. SLVT is
24.6% of the partition's cells (19.5% in release 1.1), against 35%.

The window state
================

The bench's window run was timed to the 1.1 RTL: a detector stall of 2,881
cycles makes stripe 1's resampler start row 1 on a read conflict of the test
die. A probe of that state (every reference window ready, the test window
empty, ``eco/grade_window.patch``) shows that the grade's two extra solver
cycles move it:

==================  ==========  ====================
RTL                 stall       cycles in the state
==================  ==========  ====================
metal build (1.1)   2,881       1
metal build (1.1)   2,880       0
grade               2,881       0
grade               2,880       1
==================  ==========  ====================

The locked window run still passes on the grade but no longer reaches the
state, so ``drv_top-1500`` has a second extra bench, the window run with a
stall of 2,880 cycles and the probe, which fails when the state is missed.
The stall was found by running stalls from 2,855 to 2,905 cycles with the
probe; 2,864, 2,880 and 2,896 meet it. In the partition's unit bench the
window wait case likewise misses the state once its stand-in for the top
answers two cycles later (``+solve=21``), and meets it again with a hold of
2,873 cycles (``make grade-unit-stripe``).

Checks on the routed grade
==========================

On the build of commit ``31d8844`` the project's own checks gave:

==========================  ===================================================
check                       result
==========================  ===================================================
``grade-check-layout``      both levels: no router violation, no unrouted net,
                            no unconstrained endpoint, setup +0.8 and +2.2 ps
``grade-check-floorplan``   every macro placed as in the spare base, channels
                            11.868 um; utilization at start 64.9%, listed
``grade-vt-share``          SLVT 24.6% and 17.9%
``grade-equiv``             both routed netlists equal to the grade's RTL
``grade-scan-shift``        4 and 18 chains shift
``grade-four-state``        control outputs known after reset, RTL and
                            netlist
``grade-flat-timing``       SS functional setup -11.9 ps, TNS -105.4 ps; TT
                            +59.7 ps, FF +101.3 ps; hold +9.6 ps at FF
==========================  ===================================================

The command's ``frozen`` check of ``drv_top-1500``, run alone, found no
change of ports, pins or outline against the spare base.

Flat timing misses on the top's outputs alone::

    Startpoint: u_solver.shift_data[9]$_DFFE_PP_
    Endpoint: shift_data[9] (output port clocked by clk)
        436.3   clock network delay (propagated)
        708.9 v load_slew8314/Y (BUFx3_ASAP7_75t_SL)
        714.8   data arrival time
       -330.0   output external delay
        702.8   data required time
        -11.9   slack (VIOLATED)

The output budget counts from the block's mean arrival (378.8 ps at SS on
the capture side), while the top's own registers clock at 429 to 445 ps, and
the ``shift_data`` registers sit in the column, 270 um and three buffers from
their pins. The same count leaves ``det_data`` 6 ps short behind the output
buffer's head select. Moving the partitions' clocks later would pay for it
out of the partitions' outputs into the column, which are the top's own
worst paths (+2.2 ps). The next attempt is an output register for the shift
stream at the east edge, whose data comes from the column a cycle earlier,
and a strip for those 49 registers alone, which cross the channel as the
outputs do now.

Whole sign-off runs
===================

Two whole runs of ``drv_stripe-1500`` started beside the release 1.1 run,
and the machine ran out of memory both times, once during the release
run's spare top and once during its metal partition. The kernel ended the
grade's run both times (the second had been given the higher score for it
on purpose), so the release run went on. Every check that had finished passed: lock, size, placement, structure,
grid, design, bench, macros, coverage, and in the first run crossings. Such
runs need the machine to themselves.

A third run of ``drv_stripe-1500``, alone on the machine on the build of
commit ``31d8844``, finished in 1,701 s::

    FAIL  slack        35 of 36 items passed, 425 s
            fail setup/func/SS: -0.008238 ns (at least 0), wr_data[16] to word_data[16]$_DFF_P_/D; 30 of 34520 endpoints miss, by 0.09863 ns in all
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for drv_stripe-1500: run once with --record, and commit it
    SIGNOFF FAIL drv_stripe-1500 (not signed off): 28 passed; failed: slack, record; not applicable: antenna, rebuilt, levels, faults

Every other check passed: frozen (no change of ports, pins or outline
against the spare base), equivalence, DRC, LVS, routing, clocks, electrical,
IR drop 0.54% against 1%, power 162.7 mW at 3.34 mW per SRAM, mutants 28 of
30 and 19 of 20 in control logic, coverage and the bench. ``record`` has no
row yet, since only the release run writes one.

The slack miss is on the partition's inputs alone. The sign-off command
counts the 400 ps input delay from its mean clock arrival, 284 ps at SS,
while the ``word_data`` port registers clock at 238 ps, 46 ps early, and the
input buffer and two inverters take 166 ps; TT setup and every hold pass.
The flow's own extraction read +0.8 ps on the same layout. The fix is at
its cause: a clock leaf for those port registers nearer the mean arrival,
or a shorter input path. It is listed in
``signoff/pending`` until then.

The first whole run of ``drv_top-1500`` followed, alone on the machine::

    FAIL  ir           0 of 2 items passed, 881 s
            fail drop/VDD: 6.5856 % (at most 2), 46.1 mV at u_stripe0 (123.453, 65.196)
            fail drop/VSS: 6.39 % (at most 2), 44.7 mV at u_stripe2 (418.815, 206.124)
    ERROR mutants      0 of 1 items passed, 906 s
            error run: the bench does not build: %Error: build/grade/window/drv_tb.sv:809:31: Can't find definition of 'u_stripe1' in dotted scope/variable: 'dut.u_stripe1'
    FAIL  levels       0 of 1 items passed, 0 s
            fail drv_stripe: build/signoff/drv_stripe-1500/report.json says FAIL
    SIGNOFF FAIL drv_top-1500 (not signed off): 27 passed; failed: mutants, ir, levels, record; not applicable: antenna, rebuilt, faults

The IR item is the command's one-node model of each partition again (the
``tool:`` row of every top), now with 162.7 mW per partition. The mutant
check is a fault of the grade window case: its probe names signals inside
stripe 1, and the command's mutant build flattens the top with its
partitions into one module, so the bench did not build and no mutant ran.
The probe has to move to a check of its own, outside the extra bench. ``levels``
fails because the partition's run failed, and ``record`` has no row yet.
Setup and hold at every corner passed (+8.0 and +10.2 ps), with DRC, LVS,
``frozen``, equivalence, the bench and coverage, and the top drew 687.3 mW.
``make grade-grid-drop``, which stands in for the IR item with the power of
both runs, read 1.073% on VDD and 1.349% on VSS against 2%, and 1.892% with
the partition's 0.543% against 3% in all.

Second round: the partition's inputs and the top's outputs
==========================================================

The partition's input miss
--------------------------

The pin strip of the partition was meant to hold every register behind a
pin, but it held only the 188 output registers. The search for the register
behind an input counted the instance pins on the port's own net, which leaves
out the port, so it never matched. The ``wr_data`` registers were therefore
placed by wire length alone, some far from their pins::

    word_data[32]   register at x 80.7 um, its pin at x 245.7 um
        rebuffer23000/Y (BUFx2_ASAP7_75t_R)   96.0 ps on the 165 um wire
        setup +2.2 ps in the flow, the worst input paths -8.2 ps in sign-off

The registers that did sit near their pins paid for hold instead. At FF the
``word_data`` registers clock 41 ps after the mean arrival that the input's
``-min 0`` counts from (at SS they clock 34 ps before it), so hold repair put
five BUFx2 on each such input, 145 ps at SS.

For the grade the strip now counts the port as a pin of its net
(``count_port_pins``, set by ``flow/grade/global_place.tcl``), and 559
registers go into it. Releases 1.0 and 1.1 keep their own strips: their
layouts rebuilt byte-identical at every level.

=====================  ============  ============
partition              before        pin strip
=====================  ============  ============
detail place           -16.9         -106.8
clock tree             -0.2          +15.1
global route           -2.9          +15.6
routed, flow           +0.8          +21.3
hold, flow             +9.6          +8.3
sign-off setup, SS     -8.2          +21.5
sign-off hold, FF      +9.5          +3.6
=====================  ============  ============

Placed with ideal clocks and without SLVT, the lanes' resamplers read worse
than before (-106.8 ps), and the clock tree's repair took them back. The
sign-off figures are the command's ``--only slack,clocks,electrical`` on the
routed partition, both of which passed.

The top's outputs
-----------------

Flat timing counts the detector's 330 ps from the block's mean arrival,
where the partitions' registers weigh most, and the top's own view from the
mean of the top's registers, so the flow and the top's sign-off met the
outputs that flat timing missed. We took the gap for 60 ps, the distance
from the flat reference's early arrival (378.8 ps) to the late arrival of
the launching registers (429 to 445 ps); that distance also holds the 5%
derates that both views apply, and the gap between the views was about 20
ps (+8.0 ps in the top's sign-off against -11.9 ps flat). Three changes went
in together:

- the top's constraints hold ``det_valid``, ``det_data``, ``shift_valid``
  and ``shift_data`` to 390 ps, 60 ps in hand, so the flow repairs those
  paths with room for flat timing; the flat script sets ``flat_timing``,
  which leaves the plain 330 ps where the mean is the block's own;
- the packer's output head gets eight copies (``output_select``), each
  selecting 16 bits of ``det_data``, with an assertion that they equal the
  head; the copies sit along the channel beside their multiplexers, at x 375
  to 471 um;
- the shift outputs get a register stage after the solver, one more cycle on
  ``shift_valid`` and ``shift_data``.

=========================================  =========  =========  ==========  ========
top build                                  flow       sign-off   flat SS     note
=========================================  =========  =========  ==========  ========
before                                     +2.2       +8.0       -11.9
the three changes                          +3.1       -0.4       +1.4        a
  and a 15 ps margin in the route repair   +0.5       -8.7                   b
  and a 10 ps margin after routing         +4.4       +5.0       +4.9        c
  without the shift stage                  -15.4                             d
  with the shift stage held at the pins    -37.0                             e
=========================================  =========  =========  ==========  ========

a. The sign-off miss was one input, ``pix_ref2_valid`` to
   ``u_join.u_ref2.in_ready``. The top's inputs count 300 ps from the top's
   own mean arrival too, and their registers sit 160 to 213 um from the west
   pins, so they have little left; sign-off's extraction read the worst of
   them 3.5 ps below the flow's.
b. Repair after global routing could not meet its margin on the ``det_data``
   paths (-15.6 ps on its estimates), and the routed result was worse on the
   inputs, three endpoints from ``pix_ref0_data``. Dropped.
c. ``repair_routed_timing`` after detailed routing aims at a setup margin of
   10 ps on extracted wires (``flow/grade/detail_route.tcl``); its rounds
   went from -13.7 to +4.0 and +4.4 ps. Hold stayed at +10.5 ps in the flow
   and +10.3 ps in sign-off. This is the build of commit ``7ef5096``.
d. The shift stage did not sit at the pins: the placer left the 49 registers
   beside the solver, at x 288 to 296 um, where nothing pulled them east. A
   build without the stage missed by 15.4 ps, on ``det_data`` paths from
   ``output_select[1]``, whose cells the changed netlist placed differently.
e. Holding the stage within 30 um of the east pins put it into the channel
   mouth that the detector outputs need: the ``det_data`` paths read -77.0
   ps placed and -56.8 ps after the tree, and -37.0 ps routed. Dropped.

The released build keeps the stage where the placer puts it. Its figures
stand on the extra cycle and the placement that came with it, not on the
stage's own path, and a later change of the packer or the channel can move
them by some picoseconds either way.

In build c the two references capture within 2 ps of each other at SS
(393.6 ps for the top's, 395.5 ps for the block's), and the outputs keep
most of the 60 ps:

===================  ================  ===============
path at SS           top's view        flat timing
===================  ================  ===============
``det_data[0]``      +8.2 (390 ps)     +49.8 (330 ps)
``shift_data[0]``    +38.8 (390 ps)    +80.4 (330 ps)
===================  ================  ===============

Flat timing of build c, SS / TT / FF in functional mode::

    SS func setup worst      4.9 ps  total        0.0 ps
    TT func setup worst    101.9 ps  total        0.0 ps
    FF func setup worst    140.5 ps  total        0.0 ps
    FF func hold  worst     10.0 ps  total        0.0 ps

The window probe and the top's mutants
--------------------------------------

The probe of the window state left the grade window case for a check of its
own (``make grade-window-probe``, ``eco/grade_window_probe.patch``), and the
extra bench keeps the stall alone. The probe reads 1 cycle in the state at a
stall of 2,880 cycles, and fails with 0 at the locked 2,881. With the probe
gone from the extra bench, the command's mutant check of ``drv_top-1500``
builds and runs: 13 of 20 control mutants caught against a bar of 14, with
the seven survivors of the other tops (90, 102, 103, 106, 107, 108 and 109),
and 86.7% of all mutants. That is the control bar of every top, listed in
``signoff/pending``.
