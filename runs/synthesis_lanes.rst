===========================
Synthesis at LANES = 1 to 3
===========================

The specification plans LANES = 2 with about 65,000 cells in each partition
and 27,000 at the top, and the locked limits allow twice these (130,000 and
54,000). Before the outlines are fixed we synthesized both levels at each
accepted value of ``LANES``, on copies of the RTL in which only the package
constant differs (``make lanes``). Synthesis used the slow corner with RVT and
LVT cells, the SRAM's Liberty last, the functional constraints and registers
kept under their RTL names. The top takes the partition as a black box, so its
count is the column logic alone.

Results
=======

.. list-table::
   :header-rows: 1

   * - LANES
     - partition cells
     - partition registers
     - partition slack (ps)
     - top cells
     - top registers
     - top slack (ps)
   * - 1
     - 77,958
     - 16,582
     - +9
     - 29,315
     - 7,029
     - -14
   * - 2
     - 105,270
     - 20,817
     - +8
     - 29,220
     - 7,028
     - -14
   * - 3
     - 132,014
     - 25,069
     - +8
     - 29,220
     - 7,028
     - -14

Slack is the synthesis estimate of the layout (wires, clock tree, port
buffers) against the 740.7 ps clock. Each lane adds about 27,000 cells to a
partition, and a partition without lanes is already about 51,000, which is
where the plan's 65,000 falls short: the apron, the three dies' window
registers and the fit take more than the estimate allowed. The top is about 8%
over its 27,000.

LANES = 3 breaks the partition ceiling of 130,000 and gains nothing, since the
input runs at 8 pixels a cycle. The sizing rule is to come nearest the
65,000-cell estimate, so ``LANES`` is set to 1: 1.20 times the estimate,
against 1.62 times at LANES = 2. The input then runs at 4 pixels a cycle and
the throughput goal is 98% of 4 output pixels a cycle. The partition stays
over the estimate because of the parts that do not scale with the lanes (fit,
windows, apron); no function was cut to reach it.

Worst paths
===========

================  =========================================================================
run               latest paths
================  =========================================================================
partition, 1      ``u_peak_fit.test_sum`` to ``u_peak_fit.partial_product``;
                  ``u_correlator.input_test`` to ``u_correlator.product``
partition, 2      ``u_correlator.input_test`` to ``u_correlator.product``;
                  ``u_correlator.product_sum`` to itself; ``u_resampler.upper_left`` to
                  ``u_resampler.top``
partition, 3      ``u_peak_fit.test_sum`` to ``u_peak_fit.partial_product``;
                  ``u_resampler.bottom`` to ``u_resampler.result``
top, all          ``u_stripeS/scan_out[3]`` to ``scan_out[5 + 4S]`` and ``scan_in[5 + 4S]``
                  to ``u_stripeS/scan_in[3]``
================  =========================================================================

The top's misses are not real. Without the partition's Liberty, synthesis
guesses that a black box's outputs arrive at 40% of the clk period and that its
inputs are due at 60%, also on the ring-domain chain pins, so these paths are
timed from clk to ring_clk. They went away once the top was synthesized with
the partition's slow view from its placed layout (LANES = 1): the top then met
the clock by 1 ps, its latest path in the solver's products
(``u_solver.g_sum[0].operand_measure`` to ``u_solver.g_sum[0].low_product``).

An earlier run on the same day missed by 234 ps (partition) and 225 ps (top),
on the divider steps of the fit and the solver and on the correlator's
products. Between the two runs the RTL changed: the correlator's test pixel
register now has a copy for each product, and the divider steps no longer show
among the latest paths.

============  ===================  ===================
level         before, slack (ps)   after, slack (ps)
============  ===================  ===================
partition     -234                 +8
top           -225                 -14 (black box)
============  ===================  ===================

Threshold flavours
==================

SLVT was left out. With LANES = 2 the partition netlist has 30.8% LVT cells and
the top 13.5%, the rest RVT; with LANES = 1 the partition has 27.3% LVT. A trial
with SLVT added did not improve the partition's slack on an earlier RTL (-65 ps
against -24 ps), so the SLVT share is 0%, against the limit of 35%.

Not checked
===========

These figures come from synthesis alone. Placement, the clock tree and repair
were not run on them. The RTL was still changing while they were taken, and
the package now holds LANES = 1.
