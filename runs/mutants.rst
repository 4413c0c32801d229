=======
Mutants
=======

The mutant check (``signoff run signoff/drv_top.toml --only mutants``) first
caught 25 of 30 mutants over all modules (bar 26) and 12 of 20 in control
logic (bar 14). A noise case, a throughput bar on the workload run and an exact
check of the input ready edge after reset brought the first figure to 26 of 30
(86.7%, passing). The control figure stayed at 12 of 20 (60%).

The check's own proof that a survivor changes no output did not finish
("yosys had not finished after 15 minutes"). Reading the RTL, the survivors
in control logic change no output: a read-done flag reloaded after a write
that nothing reads, the solver's issue flag read only when it holds the same
value, a line counter whose mutated order still reaches 15 on the sixteenth
line, a product add gated off only when the test pixel is zero, a tag-valid
reset emptied by the minimum reset length, a group count reset at every line
start, and a spacing bit that is already 1 at LANES = 1. One (a window ready
stuck high) was never triggered by any run, including about 110 random stall
seeds. These readings are not proofs, so the miss stays listed in
``signoff/pending``.

Partition
=========

The partition's own draw (``signoff run signoff/drv_stripe.toml --only
mutants``), first run in its whole sign-off run, caught 23 of 30 over all
modules (bar 26) and 18 of 20 in control logic. Its bench is the workload run
of the top's testbench, seen through ``u_stripe0``. The testbench gained
checks from the specification, each answering survivors:

================================  ===========================================
survivor                          test that now catches it
================================  ===========================================
4, a reference pixel bit stuck    the last workload row's prior puts every
                                  peak at (-1, +1), and the heights are read
                                  back over the ring and compared with the
                                  model's
9, the ring reset never asserts   a random pattern is shifted into the ring,
                                  ``ring_rst_n`` is pulsed and the whole
                                  chain must read back as zeros
15 and 19, the resend after a     ``rst_n`` falls one ring cycle before the
clk reset                         segments accept an update; the resent
                                  update must capture the cleared heights
20, a held height bit toggling    two read-backs and one after the reset
                                  capture on different clk phases
94, a result FIFO entry never     a 200-cycle ``det_ready`` stall in row 0
written                           fills every result FIFO
================================  ===========================================

The same draw then caught 28 of 30 (pass) and 19 of 20 in control logic
(pass). The stall falls before the measured rows, so the rate stays at 998.
Survivor 20 is caught only when a capture falls on the right clk phase, about
seven draws in eight. Reading the RTL, the three left change no output: 24
changes the measure of a rejected axis, which the solver multiplies by a
weight of 0 (it shows only at ``peak_data``, which the top's bench cannot
see), 25 is a flag that flips every cycle and is read after a fixed even
count, and 97 is a reset value that the clear at every row start overwrites.

At the top the new checks moved which run catches some mutants, not the
figures: 26 of 30 (pass) and 12 of 20 in control logic, still under 14.

The check's note suggested more time for its proof ("patience = 3 triples
every time-out"). With ``patience = 3`` in a trial copy of the top's
configuration (``--only mutants``), the proof's synthesis of the top finished
(819 s, 11.7 GB) and the survivors were tried, but none was decided ("0 others
proved equivalent"), and the draw gave 12 of 20 again. The setting was not
kept, since it only lengthens a run.

Tables marked between swaths
============================

One survivor looked reachable on a closer reading. Mutant 103 is reported as
"bit 2 of 'line + 1'b1' inverted" in the split's line counter. Read as the
sum of every increment, it would make each patch row end four lines early, so
that row 0 of a swath would be requested, and the table swap decided, before
the last lines of the previous swath had been taken. The specification asks
for the opposite: row 0 waits until the swath's first quad word is waiting, so
that the swap and the swath length are decided as late as possible.

The testbench gained ``test=gaps`` for that rule. It runs the ``swaths`` case,
and for every swath after the first it holds the input once the previous
swath has been taken, and only then writes the new swath length and table,
marks the table complete and reads the status back. The swath must then swap
and use its own priors and length. The test passes on the RTL in the
simulator and in the sign-off bench. On hand-made copies of the split that
request row 0 early (the increment with bit 2 inverted, or no wait for a quad
word), it fails on the read-back after the gap (``swap_count 1, expected 2``)
and on thousands of detector beats.

It does not catch mutant 103. A trace of the mutated split's line register
showed why. The mutated bit is on the register's hold path, which is taken in
every accepted beat but the line's last, so bit 2 toggles within each line.
At beat 127, the only beat at which the counter is read, the trace gave 4, 1,
6, 3, 0, 5, 2, 7, 12, 9, 14, 11, 8, 13, 10, 15 for lines 0 to 15: the value
is 15 on the sixteenth line only, and every row still ends there. The other seven
control survivors also pass the new test. The control figure stays at 12 of
20, and the row stays in ``signoff/pending`` after four attempts.

With the new test, ``signoff run signoff/drv_top.toml --only
bench,coverage,mutants`` gave:

::

    PASS  bench        15 of 15 items passed, 98 s
    PASS  coverage     3 of 3 items passed, 108 s
    OPEN  mutants      1 of 2 items passed, 1155 s
            fail control: 60 % (at least 70), 12 of 20 caught (0 others proved equivalent)
            note: survivors were not tried for differences that no output uses: the design is too large

The draw over all modules stays at 26 of 30 (86.7%, passing).

Resampler test window
=====================

Mutant 97 holds ``ready`` of stripe 1's resampler test window at 1, so the
resampler may issue a group while its six reference windows are ready and the
test window is not. With LANES = 1 a group needs only the head word of the
test window, so the output changes only if the test window is empty in such a
cycle. A trace of the bench runs (all but the reset run) and of 80 workload
runs with random input gaps and detector stalls showed why none did. At a row
start the first test word was in the window 4 or 5 cycles after the start,
and the reference windows were ready 5 to 9 cycles after the start, always
at least a cycle after that word. Within a row the test window was never
short of a word, because it is read at one word in eight cycles and only the
writer and the correlation read of the test die share its banks.

The test window can still lose the race at a row start. The reference
windows need two words each and take no apron word first when every
reference of the row is shifted east (dx >= 0), so they can be ready 5 cycles
after the start. The test window's first word is at bank 0. If the correlation
read of the test die takes bank 0 in the first cycle and the writer takes it
in the second, that word arrives a cycle after the references are ready. This
needs the resampler to start while the row after next is loading and
correlating, and the writer's bank 0 write one cycle after the correlation
read. In the trace at full input rate the writer's write fell in the cycle of
the correlation read and delayed it, which is the other order. A short input
pause moves the writer by one cycle.

We found the cycles with a trace, on a scratch copy of the RTL with a monitor
in the crossbar, sweeping a detector stall of 2,800 to 3,200 cycles in row 0
and an input pause of 1 to 8 cycles before line 12 of row 2. The test window
was empty with the references ready only for a stall of 2,865 + 16n cycles
with a pause of 4 or 8. The 560 row starts of the random runs had not
reached it.

The testbench gained ``test=window`` on a new case, ``window`` (three rows,
prior weight 16). Its generator checks that row 1's solved shifts have
dx >= 0 for every reference and that row 2's search centres are all at
cx = -1, which keeps the references' correlation reads off the test die's
cycles. The run stalls ``det_ready`` for 2,881 cycles from line 4 of row 0
and pauses every input stream for 4 cycles before line 12 of row 2, and
compares every detector beat with the model. It is listed as an
``[[extra_bench]]`` of the top's sign-off configuration, because the
arbitration change's copy of the design's run list already holds the twelve
runs allowed. The partition's unit bench gained the case ``window_wait``
(packer hold 2,875 cycles, input pause 1 cycle), which also counts the
cycles with the references ready and the test window empty and fails if
there are none. A hold one cycle shorter or longer fails that count. The
unit bench's hold is now set by a nonblocking assignment: with a blocking one
the packer took it at different cycles in the four-state simulator and in
Verilator.

On a scratch copy of the RTL with ``ready`` held at 1 in stripe 1's test
window alone, the window run fails in Verilator and in the four-state
simulator, and passes on the real RTL in both:

::

    MISMATCH detector beat 2048 (swath 0 line 16 beat 0) slot 2 (stripe 1, column 256): expected 027a got dc7a
    BENCH FAIL: 1 errors

The unit case fails on the same copy at the lanes' input and at the output
(four-state simulator):

::

    ERROR: tests/unit/stripe/tb_stripe.sv:675: row 1 line 0 column 0: resampling test a8
    ERROR: tests/unit/stripe/tb_stripe.sv:460: output row 1 line 0 pair 0: 12b85d4b, expected 12b8b54b

The stall and the pause fit only the present timing of the RTL, which is
frozen. The top's bench cannot see inside the design, so only the unit case
checks that the state is still reached.

With the window run, ``signoff run signoff/drv_top.toml --only
lock,design,bench,mutants`` gave:

::

    PASS  bench        15 of 15 items passed, 104 s
    OPEN  mutants      1 of 2 items passed, 1282 s
            fail control: 65 % (at least 70), 13 of 20 caught (0 others proved equivalent)
            note: control: 60.0% by the design's own bench alone, which is what binds at a release

and mutant 97 is caught by ``drv_tb.test=window`` with the mismatch above.

=========================  ==============  ===============  =====
draw                       before          with the window  bar
                                           run
=========================  ==============  ===============  =====
all modules                26 of 30        26 of 30         26
control logic              12 of 20        13 of 20         14
control, design's bench    12 of 20        12 of 20         14
=========================  ==============  ===============  =====

The bench check runs only the design's own eleven runs, so the window run is
judged by the mutant check, which requires every bench to pass with no
mutant on. At a release only the design's own bench counts, and there the
control figure stays at 12 of 20. The mutant check took 1,282 s against
1,155 s before, with a second bench to build, on a machine shared with other
jobs.

The control bar is still missed by one. The seven survivors left were read
in the RTL as changing no output:

========  ====================================================================
survivor  reading
========  ====================================================================
90        a bank's read-done flag reloaded after a write, which nothing reads
102       the solver's issue flag, read only while it holds the forced value
103       the split's line counter, whose mutated order still reaches 15 on
          the sixteenth line (traced above)
106       a correlator product add gated off only when the test pixel is zero
107       a tag-valid reset, emptied anyway within the minimum reset length
108       the correlation group count, reset at every line start
109       a spacing bit that is already 1 at LANES = 1
========  ====================================================================

Scan outputs in the RTL
=======================

The interface ("Die registration voter: interface", section "Top ports")
ties every chain's output low in the RTL, because the chains are stitched in
the layout. A fault that ties the top's own two outputs high instead
(``assign scan_out[1:0] = '1;`` in ``rtl/drv_top.sv``) passed every CI step.
None of them looks at these ports in the RTL:

- The testbench holds ``scan_en`` low and does not read ``scan_out``.
- The four-state run checks only the control outputs, and ``scan_out`` is
  not among them.
- The equivalence checks take the scan outputs off both sides.
- The scan shift simulation runs on the routed netlists.

In the layout, the stitch frees each ``scan_out`` pin from the tie cell that
drives it, of either value (``free_output_port`` in ``flow/common/scan.tcl``),
and connects the chain's last flop. So the fault shows at the RTL's ports
only, and the routed design does not show it. This last point comes from
reading the script. The mutated design was not laid out.

The new unit bench ``tests/unit/top/tb_scan_ports.sv`` is a step of ``make
unit-top``, and of ``make grade-unit-top`` on the grade's copy. It runs the
whole top's RTL in three phases:

1. Functional mode at the design's periods.
2. Shift mode, with both clocks at 10 ns and ``scan_en`` high.
3. Functional mode again, after a reset.

Every input is random after each ``clk`` edge. The bench samples all 18
``scan_out`` bits at both edges of both clocks and requires every bit to be
0, so a 1, an X or a Z fails. It also requires a pixel ready to rise in
functional mode, so that the samples come from a top that left reset.

Runs in the simulator on copies of the sources:

===================================================  ==================================
copy                                                 result
===================================================  ==================================
the RTL as it is                                     PASS, 2,276 samples, a pixel ready
                                                     high at 574 ``clk`` edges; in
                                                     Verilator PASS at 570
``scan_out[1:0]`` tied to ``'1`` in ``drv_top``      FAIL, 2,276 of 2,276 samples, on
                                                     chains 0 and 1
the partition's ``scan_out`` driven by ``scan_in``   FAIL, 2,275 of 2,276 samples, on
                                                     chains 2 to 17
the bench's ``rst_n`` never released                 FAIL, "no pixel ready rose in
                                                     functional mode"
===================================================  ==================================

The first failure of each faulty design reads (path within the copy):

::

    ERROR: tests/unit/top/tb_scan_ports.sv:81: tb_scan_ports: functional mode, clk rising edge at 370 ps: scan_out 000000000000000011, expected all 0
    ERROR: tests/unit/top/tb_scan_ports.sv:81: tb_scan_ports: functional mode, clk falling edge at 740 ps: scan_out 011000111010111100, expected all 0

No patch of another build touches either tie. Only the grade's copy runs
the top's unit benches, so the bench runs on the frozen sources and on the
grade's. The copies of the arbitration change and of the metal build do not
run it. Their top file is the frozen one, and their partition keeps the
frozen tie.

The bench is not part of the sign-off command's mutant check. That check
draws its own mutants and runs the benches that the sign-off configuration
names, and this bench is not among them, so the figures above do not
change.
