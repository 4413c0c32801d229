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
