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

The detector's registers are kept within a strip at the east edge by a
placement region (``flow/grade/top_global_place.tcl``). In the first try the
strip was 30 um wide and also held the pixel side's port registers at the
west edge:

============================  ============  ============
run                           placed WNS    placed TNS
============================  ============  ============
trial                         -101.9        -18,667
sums cut, both strips 30 um   -231.5        -485
east strip only, 30 um        +4.8          0
============================  ============  ============

The -231.5 ps was a scan path: the chain's serpentine ended on a fenced
register at the east edge, 400 um from ``scan_out[0]`` on the south edge, so
the flop nearest the pin now goes last when edge strips are in use
(``flow/common/scan.tcl``). The west strip cost the pixel side 21 ps, since it
pulled the ready registers away from the data registers that the valid inputs
enable, so the west side stays free. The weight sum (-22 ps) was split after
this run.

With the east strip at 30 um the top placed at +4.8 ps and reached -25.8 ps
after the clock tree, but global routing overflowed at the strip's west end
(x about 511 um, 285 gcell edges across the channel's height, usage 36 against
24 tracks). At 60 um the tree stage read -7.7 ps and the overflow moved to the
new west end (x about 487 um, 327 edges, each at most 7 over). The register
count in the strip shows why: only the skid buffer's output entry is a port
register, so its second entry stayed outside, and its data and the buffer's
input crossed the strip's end side by side. The whole skid buffer
(``u_pack.u_output``) now goes in the strip.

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
