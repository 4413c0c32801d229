==========================
Sign-off runs, both levels
==========================

The sign-off command's whole runs on the routed layouts. Its own reports stay
in ``build/signoff/``; the lines below are short excerpts.

Partition, first whole run
==========================

The first run on the routed partition (first outline, 248.3 x 126.1 um core)
failed only where the flow was new or the bench was short. Every layout,
timing, logic and deck check passed apart from two:

::

    OPEN  electrical   12 of 13 items passed
            fail port_buffers: 6 ports meet logic with no buffer or pad between:
            line_go, res_ready, solve_center_valid, solve_shift_valid, wr_apron_valid and 1 more
    FAIL  mutants      1 of 2 items passed
            fail all: 76.667 % (at least 85), 23 of 30 caught (0 others proved equivalent)

Six control inputs fed logic straight from the pin. The detailed placement
stage now buffers every input (``buffer_ports -inputs``) before repair. The
partition's own mutant draw had not been run before, since CI ran mutants at
the top only. Its survivors are answered in ``mutants.rst``.

Partition, second run
=====================

On the outline that the top needs (244.7 x 128.0 um core, pins on M4), with
the input buffers, everything but mutants was run. Every check passed; only
the record was open, since no run had been recorded yet. Figures from the
report:

==========================  ==================================================
figure                      value
==========================  ==================================================
setup slack, func, SS       +30.2 ps (``u_peak_fit.partial_product`` to
                            ``u_peak_fit.scaled``)
hold slack, func, FF        +6.3 ps (``wr_data[255]`` to ``word_data[255]``)
clock latency, skew         242 ps mean at SS, 40 ps skew, port registers
                            within 15 ps of the mean (limit 37 ps)
clock slew at TT            46.3 ps (limit 60 ps)
IR drop                     0.27% on VDD, 0.23% on VSS (limit 1%)
power on the workload       145.9 mW at TT, 108.3 mW of it the SRAMs' 3 mW
                            each (an estimate)
router violations, DRC      0 and 0; 55,211 markers in 12 rules that stock
                            blocks break too, not judged
equivalence, RTL            proved to the synthesized netlist; to the RTL 186
                            of 186 outputs proved, 14,769 of 16,582 registers
                            proved and the rest equal over 64 random runs
==========================  ==================================================

Not run in this run: mutants. The DRC deck ran on 65 of the die's 325
windows, as the command does by default.

Partition, whole run with the new testbench
===========================================

The whole run on commit ``c513ece`` (layout from the flow of ``42144b5``,
which the later commits leave unchanged), with mutants and the record,
passed:

::

    PASS  mutants      2 of 2 items passed, 1211 s
    PASS  drc          3 of 3 items passed
    PASS  ir           2 of 2 items passed
    PASS  clocks       16 of 16 items passed
    PASS  rtl          7 of 7 items passed
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS drv_stripe: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Its figures are those of the second run (setup +30.2 ps, hold +6.3 ps, power
145.9 mW), and ``runs/signoff.csv`` holds them. The mutant figures are in
``mutants.rst``.

Top, first whole run
====================

The top's first run, on the routed top with the partition's views, passed
every check but three (the mutants ran in CI, at 26 of 30 and 12 of 20):

::

    FAIL  crossings    4 of 5 items passed
            fail reset/rst_n: ring_rst_n reaches u_stripe0.ring_rst_n, which is no flip-flop, ...
    FAIL  ir           0 of 2 items passed
            fail drop/VDD: 10.045 % (at most 2), 70.3 mV at u_stripe1 (123.453, 206.124)
            fail drop/VSS: 11.403 % (at most 2), 79.8 mV at u_stripe3 (418.815, 65.196)
    PASS  drc          3 of 3 items passed, 4031 s
            note: the deck ran on 308 of the die's 1540 windows; --seed draws others
    OPEN  levels       0 of 1 items passed
    SIGNOFF FAIL drv_top (not signed off): 25 passed; failed: crossings, ir, record; open: levels

Setup slack was +11.8 ps and hold slack +10.2 ps over every mode and corner,
with the partitions timed by their Liberty views. The raw resets reach the
partitions' reset pins, which the reset scheme takes for flip-flops. Each
partition synchronizes them itself, which its own crossing check verifies,
so the top now lists that part under the scheme ``other`` with that reason;
the crossing check then passed. The IR figure is discussed in ``ir.rst``.
``levels`` waited for the partition's passing run above.

Top, run with the record
========================

After the crossing entry and the partition's passing run, the top ran every
check but drc (passed in its first run on the same GDS, after 67 minutes) and
mutants (run in CI: 26 of 30, and 12 of 20 in control logic), and recorded its
figures:

::

    PASS  levels       1 of 1 items passed
    OPEN  ir           0 of 2 items passed
    SIGNOFF PARTIAL drv_top (not signed off): 26 passed; open: ir; not run: mutants, drc

Setup +11.8 ps, hold +10.2 ps, power 615.6 mW on the workload at TT with each
partition at its own run's 145.9 mW.

Both levels from a clean checkout
=================================

``make signoff`` ran in a fresh clone of commit ``72e1946`` and rebuilt both
levels from synthesis to GDS. The partition's whole run passed with the same
figures as its recorded run:

::

    PASS  mutants      2 of 2 items passed, 1747 s
    PASS  drc          3 of 3 items passed, 2054 s
    PASS  ir           2 of 2 items passed, 3026 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS drv_stripe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

The top's grid then changed (``ir.rst``), so the clone was brought to commit
``8e14199``, which changes no file of the partition. ``make layout`` redid the
top from its grid stage, and the top's whole run, with drc and mutants and the
record, followed, then the project's checks of ``make signoff``, each by its
own make target:

::

    PASS  slack        36 of 36 items passed, 376 s
    OPEN  mutants      1 of 2 items passed, 1498 s
            fail control: 60 % (at least 70), 12 of 20 caught (0 others proved equivalent)
    OPEN  ir           0 of 2 items passed, 1734 s
            fail drop/VDD: 5.9043 % (at most 2), 41.3 mV at u_stripe0 (123.453, 65.196)
            fail drop/VSS: 5.7291 % (at most 2), 40.1 mV at u_stripe2 (418.815, 206.124)
    PASS  drc          3 of 3 items passed, 3901 s
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF OPEN drv_top (not signed off): 27 passed; open: mutants, ir; not applicable: frozen, antenna, rebuilt, faults, record

    grid-drop: PASS: top grid VDD 0.829%, VSS 1.118% against 2.0%; with the partition's 0.272% against 3.0% in all

Every project check passed: flat timing, the SLVT share, the floorplan check,
the scan shift through 4 and 18 chains, the four-state runs, the round trip
(31 cycles) and the grid drop. The top's ``final.def`` is byte for byte the
one built in the working checkout.

==========================  ==================================================
figure (top)                value
==========================  ==================================================
setup slack, every mode     +19.5 ps (SS, func)
hold slack, every mode      +8.0 ps (FF)
power on the workload       615.7 mW at TT
cells, cell area            39,414 placed, 5,520 um2
flat timing                 setup +11.1 ps at SS, hold +2.3 ps at FF (func)
flat clock, SS              insertion 417.1 ps at most, skew 46.4 ps in each
                            partition and 52.2 ps across the block
SLVT share                  20.9% in the partition, 13.3% at the top
==========================  ==================================================

One run on one commit
=====================

``make signoff`` then ran uninterrupted in a fresh clone of commit
``0584811``, from synthesis to the last project check, in 6,236 s on an
otherwise idle machine. Every figure equals the runs above, and the record
check now compares them:

::

    SIGNOFF PASS drv_stripe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
    PASS  drc          3 of 3 items passed, 3653 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF OPEN drv_top (not signed off): 28 passed; open: mutants, ir; not applicable: frozen, antenna, rebuilt, faults
    grid-drop: PASS: top grid VDD 0.966%, VSS 1.210% against 2.0%; with the partition's 0.272% against 3.0% in all
    signoff: every part passed

An earlier start of the same run, beside a CI run, lost the partition's
sign-off process to the machine's out-of-memory killer, so sign-off and CI
are not run side by side at full size.

After the gap test
==================

With ``test=gaps`` added to the testbench, ``make signoff`` ran again in a
fresh clone of commit ``7897ca8``, in 6,161 s on an otherwise idle machine.
The clone lay outside the project's usual folder, so the command found no
locked limits beside it and marked ``lock`` not applicable; the limits in
``signoff/`` were checked against the lock in the working copy
(``signoff lock``: LOCK PASS). The layout was rebuilt from synthesis and
every figure equals the run on ``0584811``:

::

    SIGNOFF PASS drv_stripe: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults
    PASS  bench        15 of 15 items passed, 154 s
    PASS  coverage     3 of 3 items passed, 215 s
    OPEN  mutants      1 of 2 items passed, 1335 s
    OPEN  ir           0 of 2 items passed, 1399 s
    PASS  drc          3 of 3 items passed, 3356 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF OPEN drv_top (not signed off): 27 passed; open: mutants, ir; not applicable: lock, frozen, antenna, rebuilt, faults
    SS func setup worst     11.1 ps  total        0.0 ps
    FF func hold  worst      2.3 ps  total        0.0 ps
    grid-drop: PASS: top grid VDD 0.966%, VSS 1.210% against 2.0%; with the partition's 0.272% against 3.0% in all
    signoff: every part passed

The top's coverage is 100% of lines and 99.6% of branches, the partition's
99.4% and 98.7%.

Outline goals of the frozen build
=================================

Once the outline joined the locked limits as a goal on ``die_area_um2``, the
frozen build's levels were run on that goal alone (``--only
lock,placement,goals``, with the bench at the top for its rate goal); their
whole runs come with the next ``make signoff``:

::

    drv_stripe  PASS  goals        1 of 1 items passed
                  die_area_um2 31717 (at most 31718)
    drv_top     PASS  goals        2 of 2 items passed
                  bench_rate_permille 998 (at least 980)
                  die_area_um2 1.4703e+05 (at most 1.4703e+05)

The changed build met the same goals in its whole runs (``eco.rst``).

The frozen partition's whole run followed, on the same layout, with the
locked outline goal (commit ``796b9db``), in 41 minutes:

::

    PASS  mutants      2 of 2 items passed, 1092 s
    PASS  drc          3 of 3 items passed, 1480 s
    PASS  ir           2 of 2 items passed, 2312 s
    PASS  goals        1 of 1 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS drv_stripe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its figures equal the recorded ones: setup +30.2 ps, hold +6.3 ps, power
145.9 mW. The frozen top's whole run was not repeated this time.


Release run, both builds from a clean checkout
==============================================

``make signoff RECORD=1`` ran in a fresh clone of commit ``70ca47c`` beside
the project's usual folder, so ``lock`` was compared at every level. It
rebuilt both builds from synthesis and ran every level whole, in 14,077 s.
Each level's last checks and verdict::

    drv_stripe
    PASS  mutants      2 of 2 items passed, 972 s
    PASS  drc          3 of 3 items passed, 1582 s
    PASS  ir           2 of 2 items passed, 2616 s
    PASS  goals        1 of 1 items passed, 0 s
    SIGNOFF PASS drv_stripe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

    drv_top
    OPEN  mutants      1 of 2 items passed, 1425 s
    OPEN  ir           0 of 2 items passed, 1522 s
    PASS  lvs          7 of 7 items passed, 1915 s
    PASS  drc          3 of 3 items passed, 3667 s
    PASS  goals        2 of 2 items passed, 0 s
    SIGNOFF OPEN drv_top (not signed off): 27 passed; open: mutants, ir; not applicable: frozen, antenna, rebuilt, faults, record

    drv_stripe-eco
    PASS  frozen       7 of 7 items passed, 708 s
    PASS  drc          3 of 3 items passed, 1765 s
    PASS  ir           2 of 2 items passed, 2339 s
    PASS  goals        3 of 3 items passed, 0 s
    SIGNOFF PASS drv_stripe-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

    drv_top-eco
    OPEN  mutants      1 of 2 items passed, 1267 s
    OPEN  ir           0 of 2 items passed, 1331 s
    PASS  lvs          7 of 7 items passed, 1850 s
    PASS  drc          3 of 3 items passed, 3808 s
    SIGNOFF OPEN drv_top-eco (not signed off): 27 passed; open: mutants, ir; not applicable: frozen, antenna, rebuilt, faults, record

The open items are exactly the rows of ``pending``. Every figure equals the
earlier runs of the same layouts, and the project's checks and the hand-off
passed (``release.rst``).
