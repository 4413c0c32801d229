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
