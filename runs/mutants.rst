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
