========
Releases
========

Release 1.0 after the repair of its misses
==========================================

The run of ``9a162d8`` below left three misses (``runs/ring.rst``). Commit
``b16f5ba`` limits the new sinks per clock leaf in the layout ECO, and
commit ``f5583af`` gives the frozen top a routing script whose repair holds
the detector and shift outputs 40 ps under budget. Release 1.0 now rests on
one ``make signoff RECORD=1`` in a fresh clone of commit ``cf7caa5``, beside
the project's usual folder so that the command found the locked limits and
compared them, with an empty build folder. It rebuilt both levels of both
builds from synthesis to GDS, ran the sign-off command whole on the four
levels with the project's own checks after each build, and ended with
``make handoff``. It had the machine to itself, started at 14:50 UTC and
ended after 6,834 s (1 hour 54 minutes).

The last line of each level, and the project's checks that print one::

    SIGNOFF PASS drv_stripe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN drv_top (not signed off): 27 passed; open: mutants, ir; not applicable: frozen, antenna, rebuilt, faults, record
    SS func setup worst      7.6 ps  total        0.0 ps
    FF func hold  worst      8.5 ps  total        0.0 ps
    grid-drop: PASS: top grid VDD 0.969%, VSS 1.219% against 2.0%; with the partition's 0.381% against 3.0% in all
    SIGNOFF PASS drv_stripe-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN drv_top-eco (not signed off): 27 passed; open: mutants, ir; not applicable: frozen, antenna, rebuilt, faults, record
    SS func setup worst      4.2 ps  total        0.0 ps
    FF func hold  worst      8.5 ps  total        0.0 ps
    grid-drop: PASS: top grid VDD 0.970%, VSS 1.221% against 2.0%; with the partition's 0.396% against 3.0% in all
    eco-signoff: every part passed
    check_views: drv_stripe: 581 signal and 2 supply pins and the 245.754 x 129.06 um outline agree in the LEF, 3 Liberty files, the netlist and the DEF
    check_views: drv_top: 488 signal and 2 supply pins and the 542.268 x 271.14 um outline agree in the LEF, 3 Liberty files, the netlist and the DEF
    signoff: every part passed

The other checks of the project passed in both builds: SLVT 14.9% and 15.1%
in the partition and 12.0% at the top, utilization at start 63.0%, the scan
shift through 4 and 18 chains, the four-state check and a round trip of 31
cycles. The changed partition's figures against the run of ``9a162d8``:

===============================  ===================  ===================
figure                           ``9a162d8``          ``cf7caa5``
===============================  ===================  ===================
setup at SS                      +29.9 ps             +30.0 ps
hold at FF                       -6.2 ps              +0.5 ps
clock slew at TT                 62.0 ps              53.8 ps
cells added, nets rerouted       610, 840             641, 882
power                            146.4 mW             146.4 mW
===============================  ===================  ===================

The tops' figures moved by the new routing of the frozen top only: setup
+27.1 to +26.0 ps, hold +10.3 to +10.5 ps, flat timing -2.2 to +7.6 ps in the
frozen build and +3.0 to +4.2 ps in the changed one. ``runs/signoff.csv``
holds this run's figures.

Release 1.0 with the ring repair
================================

After the ring repair, release 1.0 rested on one ``make signoff RECORD=1`` in
a fresh clone of commit ``9a162d8``, placed beside the project's usual folder
so that the command found the locked limits and compared them. Its build
folder started empty, so the run rebuilt both levels from synthesis to GDS,
patched and synthesized the arbitration change and ran its layout ECO, then
ran the sign-off command whole on ``drv_stripe``, ``drv_top``,
``drv_stripe-eco`` and ``drv_top-eco`` with the project's own checks after
each build, and ended with ``make handoff``. It started at 09:17 UTC and
shared the machine with CI for its first 36 minutes. It ended after 12,514 s
(3 hours 29 minutes) with ``signoff: failed: flat-timing eco-signoff``.

The last line of each level, and the project's checks that print one::

    SIGNOFF PASS drv_stripe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN drv_top (not signed off): 27 passed; open: mutants, ir; not applicable: frozen, antenna, rebuilt, faults, record
    SS func setup worst     -2.2 ps  total       -2.2 ps  FAIL
    FF func hold  worst      8.5 ps  total        0.0 ps
    grid-drop: PASS: top grid VDD 0.969%, VSS 1.219% against 2.0%; with the partition's 0.381% against 3.0% in all
    SIGNOFF FAIL drv_stripe-eco (not signed off): 26 passed; failed: frozen, slack, clocks; not applicable: antenna, rebuilt, levels, faults, record
            fail hold/func/FF: -0.006185 ns (at least 0), wr_apron_data[22] to apron_data[22]$_DFF_P_/D; 2 of 34518 endpoints miss, by 0.01045 ns in all
            fail slew/func/TT: 61.98 ps (at most 60), u_ring.floor_level[0]$_SDFFE_PP0P_/CLK; 3 of 16649 pins over
            fail placement: 72 changes: _082527_ (removed), _083238_ (removed), _083239_ (removed), _083240_ (removed), _083241_ (removed) and 67 more
    SIGNOFF FAIL drv_top-eco (not signed off): 26 passed; failed: levels; open: mutants, ir; not applicable: frozen, antenna, rebuilt, faults, record
            fail drv_stripe: build/signoff/drv_stripe-eco/report.json says FAIL
    SS func setup worst      3.0 ps  total        0.0 ps
    FF func hold  worst      5.8 ps  total        0.0 ps
    grid-drop: PASS: top grid VDD 0.970%, VSS 1.221% against 2.0%; with the partition's 0.396% against 3.0% in all
    eco-signoff: failed: drv_stripe-eco drv_top-eco
    check_views: drv_stripe: 581 signal and 2 supply pins and the 245.754 x 129.06 um outline agree in the LEF, 3 Liberty files, the netlist and the DEF
    check_views: drv_top: 488 signal and 2 supply pins and the 542.268 x 271.14 um outline agree in the LEF, 3 Liberty files, the netlist and the DEF
    signoff: failed: flat-timing eco-signoff

The other checks of the project passed in both builds: SLVT 14.9% and 15.1%
in the partition and 12.0% at the top, utilization at start 63.0%, the scan
shift through 4 and 18 chains, the four-state check and a round trip of 31
cycles. ``check_views`` printed the same for the changed build's views.

``runs/ring.rst`` gives the causes of the misses and what was tried.
``signoff/pending`` now lists them, so that the next run of the same layouts
reads them as open rather than failed. The figures of this run are in
``runs/signoff.csv``.

Release 1.0 before the ring repair
==================================

Release 1.0 rested on one ``make signoff RECORD=1`` in a fresh clone of commit
``70ca47c``, placed beside the project's usual folder so that the command
found the locked limits and compared them (``lock`` passed at every level).
Its build folder started empty, so the run rebuilt both levels from
synthesis to GDS, patched and synthesized the arbitration change and ran its
layout ECO, then ran the sign-off command whole on ``drv_stripe``,
``drv_top``, ``drv_stripe-eco`` and ``drv_top-eco`` with the project's own
checks after each build, and ended with ``make handoff``. It started at 17:41
UTC on an otherwise idle machine and ended after 14,077 s (3 hours 55
minutes) with ``signoff: every part passed``.

Verdicts
--------

The last line of each level, and of the run::

    SIGNOFF PASS drv_stripe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN drv_top (not signed off): 27 passed; open: mutants, ir; not applicable: frozen, antenna, rebuilt, faults, record
    grid-drop: PASS: top grid VDD 0.966%, VSS 1.210% against 2.0%; with the partition's 0.272% against 3.0% in all
    SIGNOFF PASS drv_stripe-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN drv_top-eco (not signed off): 27 passed; open: mutants, ir; not applicable: frozen, antenna, rebuilt, faults, record
    grid-drop: PASS: top grid VDD 0.967%, VSS 1.211% against 2.0%; with the partition's 0.333% against 3.0% in all
    eco-signoff: every part passed
    check_views: drv_stripe: 581 signal and 2 supply pins and the 245.754 x 129.06 um outline agree in the LEF, 3 Liberty files, the netlist and the DEF
    check_views: drv_top: 488 signal and 2 supply pins and the 542.268 x 271.14 um outline agree in the LEF, 3 Liberty files, the netlist and the DEF
    signoff: every part passed
    make signoff exit 0 after 14077 s

``record`` is not applicable in every level because ``RECORD=1`` passes
``--record``, which writes the figures to ``signoff.csv`` instead of
comparing them. The frozen levels' figures came out equal to the committed
file, so only the changed levels' rows moved: the changed partition's rows
had been recorded before its scan stitch, and now hold the stitched layout's
figures (setup +30.2 ps, hold +4.4 ps, cell area 13,534.5 um2).

The open items are the rows of ``signoff/pending``, and each still fails as
its row says::

    drv_top      OPEN  mutants      1 of 2 items passed, 1425 s
                         fail control: 65 % (at least 70), 13 of 20 caught (0 others proved equivalent)
    drv_top      OPEN  ir           0 of 2 items passed, 1522 s
                         fail drop/VDD: 5.9043 % (at most 2), 41.3 mV at u_stripe0 (123.453, 65.196)
                         fail drop/VSS: 5.7291 % (at most 2), 40.1 mV at u_stripe2 (418.815, 206.124)
    drv_top-eco  OPEN  mutants      1 of 2 items passed, 1267 s
                         fail control: 65 % (at least 70), 13 of 20 caught (0 others proved equivalent)
    drv_top-eco  OPEN  ir           0 of 2 items passed, 1331 s
                         fail drop/VDD: 5.9111 % (at most 2), 41.4 mV at u_stripe0 (123.453, 65.196)
                         fail drop/VSS: 5.7357 % (at most 2), 40.1 mV at u_stripe2 (418.815, 206.124)

The control figure counts the directed window run, an extra bench of the
top's configuration. By the design's own bench, which binds at a release, it
is 12 of 20.

Project checks
--------------

============================  ================================  ================================
check                         frozen build                      arbitration change
============================  ================================  ================================
flat timing, SS setup         +11.1 ps (func)                   +10.6 ps (func)
flat timing, FF hold          +2.3 ps (func)                    +2.4 ps (func)
clock insertion, SS           417.1 ps at most                  417.1 ps at most
clock skew, SS                46.4 ps in each partition,        45.9 ps in each partition,
                              52.2 ps across the block          51.7 ps across the block
SLVT share                    20.9% partition, 13.3% top        21.0% partition, 13.3% top
floorplan and scan check      0 failed                          0 failed
scan shift                    4 and 18 chains pass              4 and 18 chains pass
four-state, RTL and netlist   7 control outputs known           7 control outputs known
round trip                    31 cycles (limit 40)              31 cycles (limit 40)
top grid drop                 0.966% VDD, 1.210% VSS;           0.967% VDD, 1.211% VSS;
                              1.482% with the partition's       1.544% with the partition's
============================  ================================  ================================

After the run, the flat timing check took the typical corner too (commit
``0951a8e``), and its TT sessions ran on the release run's databases: setup
+116.3 ps and hold +2.1 ps in the functional mode, ``clk`` insertion 270.9 to
317.6 ps with 46.7 ps of skew across the block in the frozen build, and 271.3
to 317.5 ps with 46.2 ps in the changed one. These are the only figures here
that are not from the release run itself.

Hand-off
--------

``make handoff`` wrote 18 views for each build into ``build/handoff/frozen/``
and ``build/handoff/eco/``: for ``drv_top`` and ``drv_stripe`` the GDS, the
LEF abstract, Liberty at SS, TT and FF, the netlist, the SPEF and the SDC of
each mode. Every SDC read back without the command's helper gave the same
figures as its source (for example ``drv_top.func.sdc: 983 figures as from its
source``), and the views check passed for both levels of both builds, as
the verdict lines above show.

Compared with the README
------------------------

Every sign-off figure that the README gives for this run was read again from
its report and matches, as does every figure of the project's checks above:

===============================  ===================  ===================
figure                           frozen build         arbitration change
===============================  ===================  ===================
partition setup at SS            +30.2 ps             +30.2 ps
partition hold at FF             +6.3 ps              +4.4 ps
partition clock slew at TT       46.3 ps              51.8 ps
partition IR drop, VDD and VSS   0.27%, 0.23%         0.33%, 0.24%
partition power, workload at TT  145.9 mW             146.1 mW
partition mutants, all, control  28 and 19 of 30, 20  28 and 19 of 30, 20
partition coverage, lines        99.4%                99.6%
top setup at SS                  +19.5 ps             +19.0 ps
top hold at FF                   +8.0 ps              +8.0 ps
top clock slew at TT             35.9 ps              35.9 ps
top power, workload at TT        615.7 mW             616.4 mW
top mutants, all, control        26 and 13 of 30, 20  26 and 13 of 30, 20
top coverage, lines, branches    100%, 99.6%          100%, 99.6%
outline goal, partition and top  31,717 and 147,031   31,717 and 147,031
cells added by the change        n/a                  453 (goal 1,000)
===============================  ===================  ===================

The frozen build's figures equal those of the earlier whole runs
(``signoff.rst``), and the changed build's those of its runs with the scan
chains (``eco.rst``). The README's figures named these earlier runs before
this one and needed no figure changed. Only the counts of passed checks
moved: each level counts one check fewer than in its earlier runs, because
``record`` wrote its figures here instead of comparing them.

Release 1.1 with the ring repair
================================

Release 1.1 now rests on one ``make signoff-1.1 RECORD=1`` in a fresh clone of
commit ``4673430``, beside the project's usual folder so that the command
found the locked limits and compared them (``lock`` passed at every level),
with an empty build folder and nothing run before it. It built the spare base
at both levels and the change in metal from synthesis, ran the sign-off
command whole on the four levels with the project's own checks after each
build, and ended with ``make handoff-1.1``. It had the machine to itself
except for a few short checks of the speed grade, started at 20:54 UTC and
ended after 8,115 s (2 hours 15 minutes).

The last line of each level, and the project's checks that print one::

    SIGNOFF PASS drv_stripe-spare: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN drv_top-spare (not signed off): 28 passed; open: mutants, ir; not applicable: antenna, rebuilt, faults, record
    SS func setup worst     20.1 ps  total        0.0 ps
    FF func hold  worst      8.6 ps  total        0.0 ps
    grid-drop: PASS: top grid VDD 0.967%, VSS 1.224% against 2.0%; with the partition's 0.260% against 3.0% in all
    SIGNOFF PASS drv_stripe-metal: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN drv_top-metal (not signed off): 27 passed; open: mutants, ir; not applicable: frozen, antenna, rebuilt, faults, record
    SS func setup worst     20.1 ps  total        0.0 ps
    FF func hold  worst      8.6 ps  total        0.0 ps
    grid-drop: PASS: top grid VDD 0.967%, VSS 1.224% against 2.0%; with the partition's 0.260% against 3.0% in all
    mask_diff: PASS, no base layer changed
    signoff-1.1: every part passed

The open rows fail as ``signoff/pending`` says. The command's IR item reads
5.92% on VDD and 5.74% on VSS at both tops, the same one-node model of each
partition as before, and the control mutants 13 of 20 (65%, bar 70%), with
the same seven survivors. The other checks of the project passed in both
builds: SLVT 19.3% in the partition and 13.4% at the top, utilization at
start 63.3%, channels of 11.868 um, the scan shift through 4 and 18 chains,
the four-state check, a round trip of 31 cycles, and masks changed on M1 to
M6 and V1 to V5 only. The change in metal used the same 7 spare gates and
rerouted 19 nets.

===============================  ===================  ===================
figure                           ``b29b3ed``          ``4673430``
===============================  ===================  ===================
setup at SS, partition / top     +27.0 / +22.9 ps     +11.8 / +30.4 ps
hold at FF, partition / top      +8.1 / +8.0 ps       +8.8 / +8.6 ps
flat timing, SS / FF hold        +11.2 / +8.0 ps      +20.1 / +8.6 ps
clock insertion, SS              511.5 ps             493.4 ps
skew, partition / block          41.0 / 48.2 ps       26.9 / 31.7 ps
SLVT, partition / top            19.5% / 15.2%        19.3% / 13.4%
IR drop, partition               0.469%               0.260%
synthesized cells, partition     78,278               78,236
===============================  ===================  ===================

The partition's worst setup path is now an input port, ``wr_data[1]`` to
``word_data[1]``, which meets its 400 ps input budget by 11.8 ps (the metal
build's by 10.5 ps). ``runs/signoff.csv`` holds this run's figures for the
four levels.

Release 1.1 before the ring repair
==================================

Release 1.1 rested on one ``make signoff-1.1 RECORD=1`` in a fresh clone of
commit ``b29b3ed``, placed beside the project's usual folder so that the
command found the locked limits and compared them (``lock`` passed at every
level). In that clone, CI (``make ci``) had run first and printed "ci: 37
passed, 0 failed" after 1,142 s; it built both levels of release 1.0 from
synthesis, the arbitration change's ECO, the spare base at both levels and the
metal-only change, from the clone's own files. ``make signoff-1.1`` then found
every layout up to date, ran the sign-off command whole on
``drv_stripe-spare``, ``drv_top-spare``, ``drv_stripe-metal`` and
``drv_top-metal`` with the project's own checks after each build, and ended
with ``make handoff-1.1``. It started at 03:24 UTC on an otherwise idle
machine and ended after 9,000 s (2 hours 30 minutes) with ``signoff-1.1:
every part passed``.

Verdicts
--------

The last line of each level, and the project's checks that print one::

    SIGNOFF PASS drv_stripe-spare: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN drv_top-spare (not signed off): 28 passed; open: mutants, ir; not applicable: antenna, rebuilt, faults, record
    grid-drop: PASS: top grid VDD 0.967%, VSS 1.210% against 2.0%; with the partition's 0.469% against 3.0% in all
    SIGNOFF PASS drv_stripe-metal: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN drv_top-metal (not signed off): 27 passed; open: mutants, ir; not applicable: frozen, antenna, rebuilt, faults, record
    grid-drop: PASS: top grid VDD 0.967%, VSS 1.210% against 2.0%; with the partition's 0.469% against 3.0% in all
    mask_diff: changed metal and via layers: M1 M2 V1 V2 M3 V3 M4 V4 M5 V5 M6
    mask_diff: PASS, no base layer changed
    check_views: drv_stripe: 581 signal and 2 supply pins and the 245.754 x 129.06 um outline agree in the LEF, 3 Liberty files, the netlist and the DEF
    check_views: drv_top: 488 signal and 2 supply pins and the 542.268 x 271.14 um outline agree in the LEF, 3 Liberty files, the netlist and the DEF
    signoff-1.1: every part passed
    rc=0 took 9000 s

The ``mask_diff`` pair was printed once for the partition's GDS and once for
the top's, and ``check_views`` once for each build; each printed the same.
``record`` is not applicable because ``RECORD=1`` passes ``--record``. These
levels had no rows yet, so the run wrote them to ``signoff.csv`` (86 rows),
and a later run compares with them. The metal top has no ``frozen`` check:
its configuration reads the spare base's top database itself, and its masks
are compared by ``make metal-masks`` instead.

The open items are the rows of ``signoff/pending``, and each still fails as
its row says::

    drv_top-spare  OPEN  ir       fail drop/VDD: 5.9076 % (at most 2), 41.4 mV at u_stripe0 (123.453, 65.196)
                                  fail drop/VSS: 5.7316 % (at most 2), 40.1 mV at u_stripe2 (418.815, 206.124)
    drv_top-spare  OPEN  mutants  fail control: 65 % (at least 70), 13 of 20 caught (0 others proved equivalent)
    drv_top-metal  OPEN  ir       fail drop/VDD: 5.9077 % (at most 2), 41.4 mV at u_stripe0 (123.453, 65.196)
                                  fail drop/VSS: 5.7317 % (at most 2), 40.1 mV at u_stripe2 (418.815, 206.124)
    drv_top-metal  OPEN  mutants  fail control: 65 % (at least 70), 13 of 20 caught (0 others proved equivalent)

By the design's own bench, which binds at a release, the control figure is
60% (12 of 20) at both tops, as the command's notes say. The seven control
survivors at both tops are mutants 90, 102, 103, 106, 107, 108 and 109, the
same as at ``drv_top-eco`` (``mutants.rst``). At both metal levels the
mutant check ran whole: the partition caught 28 of 30 and 19 of 20 (control),
the top 26 of 30 and 13 of 20.

Project checks
--------------

============================  ================================  ================================
check                         spare base                        metal build
============================  ================================  ================================
flat timing, SS setup         +11.2 ps (func)                   +11.1 ps (func)
flat timing, FF hold          +8.0 ps (func)                    +8.0 ps (func)
clock insertion, SS           511.5 ps at most                  511.5 ps at most
clock skew, SS                41.0 ps in each partition,        41.0 ps in each partition,
                              48.2 ps across the block          48.2 ps across the block
SLVT share                    19.5% partition, 15.2% top        19.5% partition, 15.2% top
floorplan and scan check      0 failed                          0 failed
scan shift                    4 and 18 chains pass              4 and 18 chains pass
four-state, RTL and netlist   7 control outputs known           7 control outputs known
round trip                    31 cycles (limit 40)              31 cycles (limit 40)
top grid drop                 0.967% VDD, 1.210% VSS;           0.967% VDD, 1.210% VSS;
                              1.679% with the partition's       1.679% with the partition's
masks changed                 n/a                               M1 to M6 and V1 to V5 only, at
                                                                both levels
============================  ================================  ================================

Hand-off
--------

``make handoff-1.1`` wrote 18 views for each build into
``build/handoff/spare/`` and ``build/handoff/metal/``: for ``drv_top`` and
``drv_stripe`` the GDS, the LEF abstract, Liberty at SS, TT and FF, the
netlist, the SPEF and the SDC of each mode. Every SDC read back as from its
source (``drv_stripe.func.sdc: 1169 figures as from its source``,
``drv_top.func.sdc: 983 figures as from its source``), and the views check
passed for both levels of both builds.

Compared with the README
------------------------

Every sign-off figure that the README's release 1.1 section gives was read
again from the run's reports (``report.json`` of each level) and the log:

===============================  ===================  ===================
figure                           spare base           metal build
===============================  ===================  ===================
partition setup at SS            +27.0 ps             +27.0 ps
partition hold at FF             +8.1 ps              +8.1 ps
partition clock slew at TT       46.4 ps              46.4 ps
partition IR drop                0.47%                0.47%
partition power, workload at TT  146.0 mW             146.0 mW
partition mutants, all, control  28 and 19 of 30, 20  28 and 19 of 30, 20
partition coverage, lines        99.6%                99.6%
top setup at SS                  +22.9 ps             +22.8 ps
top hold at FF                   +8.0 ps              +8.0 ps
top clock slew at TT             40.6 ps              40.6 ps
top power, workload at TT        615.9 mW             615.9 mW
top mutants, all, control        26 and 13 of 30, 20  26 and 13 of 30, 20
top coverage, lines, branches    100%, 99.6%          100%, 99.6%
die area, partition and top      31,717 and 147,031   31,717 and 147,031
partition cells, cell area       91,077, 13,499.9     91,077, 13,499.9
top cells, cell area             41,192, 5,700.5      41,192, 5,700.5
cells added, removed, moved      n/a                  0, 0, 0 (19 nets
                                                      rerouted)
===============================  ===================  ===================

The target alone, from a clean checkout
---------------------------------------

The run above had CI before it in the same clone, and so found the metal
build's synthesis (``build/metal/drv_stripe/synth.v``), which only CI's
``metal-synth`` step made. ``make signoff-1.1`` alone, in a clean checkout of
``e87baa0`` with an empty build folder and nothing run before it, was
reported to end with these lines::

    ERROR size         0 of 1 items passed, 0 s
            error run: files.synth: there is no file build/metal/drv_stripe/synth.v
    SIGNOFF FAIL drv_stripe-metal (not signed off): 26 passed; failed: gatesim, size, equiv, record
    signoff-1.1: failed: drv_stripe-metal drv_top-metal

``drv_top-metal`` failed on ``levels`` only, since the partition's report
said FAIL. Every sign-off target now depends on each build file that its
levels' configurations name, includes followed (``scripts/config_files.py``),
so ``make -n`` of those files in an empty build folder lists the metal
synthesis, which ``spare-layout metal-layout`` of ``e87baa0`` did not.

One ``make signoff-1.1`` from a clean checkout of commit ``efd0f29``, beside
the lock, with an empty build folder and nothing run before it, and without
``RECORD=1``, so that the figures were compared with ``signoff.csv``, built
both releases' layouts from synthesis and ran every part. It started at 13:04
UTC, shared the machine with the speed grade's layout runs, and ended after
10,357 s (2 hours 53 minutes)::

    SIGNOFF PASS drv_stripe-spare: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF OPEN drv_top-spare (not signed off): 29 passed; open: mutants, ir; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS drv_stripe-metal: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF OPEN drv_top-metal (not signed off): 28 passed; open: mutants, ir; not applicable: frozen, antenna, rebuilt, faults
    signoff-1.1: every part passed

Each level has one check more than in the first run: ``record`` compared
instead of writing, and passed at all four levels (23, 23, 24 and 24 items),
so no recorded figure moved. The figures read from the four reports equal
those of the table above: setup +27.0, +22.9, +27.0 and +22.8 ps, hold +8.1,
+8.0, +8.1 and +8.0 ps, 91,077 and 41,192 placed cells, 146.0 and 615.9 mW,
IR 0.47% in the partitions and 5.91% and 5.73% at the tops, mutants 28 of 30
and 19 of 20 in the partitions and 26 of 30 and 13 of 20 at the tops. The
project's checks printed the figures of the first run again: flat timing
+11.2 and +11.1 ps at SS and +8.0 ps of hold at FF, insertion 511.5 ps at
most, SLVT 19.5% and 15.2%, utilization 63.3%, scan shift of 4 and 18
chains, round trip 31 cycles, grid drop 0.967% and 1.210%, and only M1 to M6
and V1 to V5 changed by the metal build. ``make handoff-1.1`` wrote and
checked both builds' views.

Release 1.2 with the ring repair
================================

Release 1.2 now rests on one ``make signoff-1.2 RECORD=1`` in a fresh clone of
commit ``b0fe4c6``, beside the project's usual folder so that the command
found the locked limits and compared them (``lock`` passed at both levels),
with an empty build folder and nothing run before it. It built release 1.0's
layouts, the spare base and both grade levels from synthesis, ran the
sign-off command whole on both grade levels, the grade's own checks and
``make handoff-1.2``. It had the machine to itself, started at 23:12 UTC and
ended after 4,519 s (1 hour 15 minutes). The grade top at this commit keeps
25 ps of setup in hand in its repair after routing (``ring.rst``, "Setup
margin of the speed grade's top"), and its DEF is byte-identical to the one
that ``signoff run --only slack`` read in the development folder.

The last line of each level, and the project's checks that print one::

    SIGNOFF PASS drv_stripe-1500: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN drv_top-1500 (not signed off): 28 passed; open: mutants, ir; not applicable: antenna, rebuilt, faults, record
    SS func setup worst     13.3 ps  total        0.0 ps
    FF func hold  worst      8.7 ps  total        0.0 ps
    clock_tree_figures: 0 failed
    MISS  stripe: utilization at start 64.9% (target 63%) (listed in signoff/pending as grade-utilization)
    grid-drop: PASS: top grid VDD 1.077%, VSS 1.354% against 2.0%; with the partition's 0.307% against 3.0% in all
    window probe: PASS, 1 cycles in the read-conflict state
    signoff-1.2: every part passed

The top's open rows fail as ``signoff/pending`` says: the command's IR item
reads 6.59% on VDD and 6.39% on VSS, and the control mutants 13 of 20 (65%,
bar 70%). Setup at SS reads +16.1 ps at the top (-0.8 ps in the run of
``9583f3b``) and +17.9 ps in the partition, hold at FF +8.4 ps and +5.7 ps.
SLVT is 25.4% in the partition and 18.0% at the top, the scan shift passes
through 4 and 18 chains, the four-state check passes, and the round trip is
33 cycles. ``runs/signoff.csv`` holds this run's figures for both levels.

Release 1.2 before the ring repair
==================================

Release 1.2, the speed grade, rested on one ``make signoff-1.2 RECORD=1`` in a
fresh clone of commit ``7ef5096``, placed beside the project's usual folder so
that the command found the locked limits and compared them (``lock`` passed
at both levels). Its build folder started empty and nothing ran before it, so
the target built release 1.0's layouts (the spare base's outlines come from
them), the spare base at both levels, the grade's patched sources and both
grade levels from synthesis, then ran the sign-off command whole on
``drv_stripe-1500`` and ``drv_top-1500``, the grade's own checks and ``make
handoff-1.2``. It started at 03:46 UTC and ended after 6,349 s (1 hour 46
minutes) with ``signoff-1.2: every part passed``. Layout runs of the top in
the development folder (the builds d and e of ``grade1500.rst``) shared the
machine with it for about 45 minutes.

Verdicts
--------

The last line of each level, and the project's checks that print one::

    SIGNOFF PASS drv_stripe-1500: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN drv_top-1500 (not signed off): 28 passed; open: mutants, ir; not applicable: antenna, rebuilt, faults, record
    SS func setup worst      4.9 ps  total        0.0 ps
    FF func hold  worst     10.0 ps  total        0.0 ps
    clock_tree_figures: 0 failed
    vt_share: 0 failed
    MISS  stripe: utilization at start 64.9% (target 63%) (listed in signoff/pending as grade-utilization)
    check_floorplan: 0 failed
    scan shift drv_stripe: PASS, 4 chains, 5536 bits checked in 5546 cycles
    scan shift drv_top: PASS, 18 chains, 57332 bits checked in 7299 cycles
    four state rtl: PASS, 7 control outputs known in all 200 cycles after reset (known from reset cycle 16)
    four state netlist: PASS, 7 control outputs known in all 200 cycles after reset (known from reset cycle 16)
    round trip: PASS, round_trip_cycles 33 over 7 patch rows, limit 40
    grid-drop: PASS: top grid VDD 1.078%, VSS 1.354% against 2.0%; with the partition's 0.485% against 3.0% in all
    window probe: PASS, 1 cycles in the read-conflict state
    check_views: drv_stripe: 581 signal and 2 supply pins and the 245.754 x 129.06 um outline agree in the LEF, 3 Liberty files, the netlist and the DEF
    check_views: drv_top: 488 signal and 2 supply pins and the 542.268 x 271.14 um outline agree in the LEF, 3 Liberty files, the netlist and the DEF
    signoff-1.2: every part passed

``record`` is not applicable because ``RECORD=1`` passes ``--record``; the run
wrote 22 figures for each level to ``signoff.csv``. ``frozen`` passed at both
levels against the spare base's routed databases, which the same run had
built. The floorplan check counts the utilization miss as listed, so it
passes with it, and the row still fails as it says.

The open items of the top are rows of ``signoff/pending``, and each still
fails as its row says::

    drv_top-1500  OPEN  ir       fail drop/VDD: 6.607 % (at most 2), 46.2 mV at u_stripe0 (123.453, 65.196)
                                 fail drop/VSS: 6.4109 % (at most 2), 44.9 mV at u_stripe2 (418.815, 206.124)
    drv_top-1500  OPEN  mutants  fail control: 65 % (at least 70), 13 of 20 caught (0 others proved equivalent)

The IR item is the command's one-node model of each partition again (a
``tool:`` row), now read as 6.61% and 6.41% with 163.2 mW per partition, and
``make grade-grid-drop`` stands in. The seven control survivors are those of
the other tops (90, 102, 103, 106, 107, 108 and 109), and 12 of 20 are caught
by the design's own bench. The partition caught 28 of 30 mutants and 19 of 20
in control logic, the top 26 of 30.

Figures
-------

==============================  ==========================  ==========================
figure                          ``drv_stripe-1500``         ``drv_top-1500``
==============================  ==========================  ==========================
setup at SS (sign-off)          +21.5 ps                    +5.0 ps
hold (sign-off, worst corner)   +3.6 ps (FF)                +10.3 ps (FF)
clock latency, skew             266.1 ps, 25.7 ps           430.3 ps, 17.5 ps
power                           163.2 mW                    689.7 mW
IR drop                         0.49%                       6.61% (the ``tool:`` row)
cells placed, synthesized       95,788, 81,560              42,213, 31,106
bench rate, cycles              998 permille, 33,324        998 permille, 33,324
router and DRC violations       0                           0
==============================  ==========================  ==========================

Flat timing across both levels read +4.9 ps of setup at SS and +10.0 ps of
hold at FF in functional mode, with the clock at 475.8 ps at most from the
block pin at SS, 28.9 ps of skew across the block and 26.6 ps within one
partition. The partition's routed DEF of the same commit in the development
folder is byte-identical to the run's, and the committed pictures of both
levels equal those drawn from the run's layouts byte for byte.

Two later commits changed the design's files. ``1f039b3`` changed a comment
of the grade's RTL patch (where the shift stage is placed), and ``ffb3848``
changed the comment on the top's 390 ps output budget and the name of its
variable. Rebuilt from ``ffb3848`` in the development folder, the top's
synthesized netlist, routed DEF, netlist, SPEF and GDS and the partition's
routed DEF are byte-identical to the run's, so the figures above stand for
it.
