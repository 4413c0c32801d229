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
