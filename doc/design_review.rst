===================================
Die registration voter: plan review
===================================

The plan was checked case by case against the requirements before design work
started, and again later from a second reading. Each row gives a case that
failed on the plan as first written, its severity, the fix that is now in the
specification, and the test or run that covers it. Bench runs are named by their
plusargs (``test=...``), and model tests are in ``model/test_drv_model.py``.

First review
============

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 35 17

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - R1
     - high
     - Stripes correlated as their beats arrived, so stripe 0's last sum came 96 cycles before stripe 3's and its round trip was 126 cycles.
     - All stripes correlate in lock step on ``line_go``, raised after stripe 3's last beat of a line, so the last sums coincide.
     - round-trip assertion in ``drv_stripe`` on every row of every bench run
   * - R2
     - high
     - A search always centred on zero let a 0.8 px shift fit a vertex of 1.43 px, which wrapped to -2 px after clamping.
     - The search is centred on the rounded prior. A fraction is accepted only where the centre is its row or column maximum and the parabola is concave, and shifts saturate to 8 bits.
     - model tests of edge peaks and known shifts, ``test=shifts``, ``test=flat``
   * - R3
     - high
     - A blank patch gave a zero denominator and convex stripes negative weights, so four stripes could sum to zero weight.
     - Weights are clamped curvature, the prior weight is at least 1, a rejected axis is never divided, and every division has a nonzero divisor.
     - model tests of flat rows and flat stripes, ``test=flat``
   * - R4
     - high
     - Clamping at patch rows put line 15 in place of line 16 on every patch seam, with errors up to 127 grey levels.
     - Lines -2, -1, 16 and 17 are read from the other half, held there by line release. Only the swath's first and last rows clamp.
     - ``test=shifts`` (vertical shifts of 0.5 to 1.9 px both ways)
   * - R5
     - medium
     - Clamping at stripe seams left column 255 wrong by up to an edge's height.
     - The split copies two edge columns into each neighbour's apron.
     - ``test=shifts`` (horizontal shifts across every seam)
   * - R6
     - medium
     - Raw product sums leaned toward bright areas (identical dies of mean 178 gave dy = -0.26 px).
     - The correlator keeps test and reference sums and the fit works on covariances.
     - model brightness tests, ``test=brightness``
   * - R7
     - medium
     - One shift register let the next row's shift overwrite the current row's under detector backpressure.
     - A one-deep pending set travels with its patch.
     - ``test=stalls`` (detector backpressure across row boundaries)
   * - R8
     - medium
     - Releasing a whole half at a time stalled the input every second row, capping the rate at 96.6%.
     - Lines are released one at a time.
     - ``test=workload`` rate figure
   * - R9
     - medium
     - A table write took the whole ring and could land in either table near the swap.
     - A scoped update writes the top segment only. Writes name their table, writes to the active table are dropped, and the swap waits for a complete table.
     - ``test=swaths``, and ``test=gaps`` (each table marked while the input waits between swaths)
   * - R10
     - high
     - Asserting one reset alone could fire, drop or replay a transfer between the ring and clk domains.
     - Each reset is synchronized into the other domain and the clk side takes no transfer while either is asserted (see also S6).
     - ``test=resets``
   * - R11
     - medium
     - The partition budget used the whole cycle, leaving -95 ps.
     - Partition outputs leave by 250 ps and inputs arrive by 400 ps, so the top's route has 300 ps each way.
     - partition sign-off configuration, flat timing (``make flat-timing``)
   * - R12
     - low
     - Only the last heights were kept, so a floor would compare the next row's heights with this row's pixels.
     - The row's weak flags are formed from its heights when its fit completes, and travel with the row in the pending set and with each pixel through the lane.
     - the arbitration change's ``test=floor``, whose floors change between swaths while the previous swath's last row is still being voted, and whose first swath runs on the floors' reset value
   * - R13
     - low
     - A correlation read could overtake the writer after an input bubble, and FIFO depth and status read-back were unstated.
     - Correlation reads only lines whose ``line_go`` has passed. The FIFO depth and read-back capture are specified.
     - ``test=stalls``, ``test=pause``

Second review
=============

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 35 17

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - S1
     - high
     - Centring on the prior's integer part searched 0 for a prior of 0.75 px. A true shift of 0.90 px then peaked on the window edge and every stripe reported weight 0.
     - The centre is the prior rounded to the nearest pixel (-2 to +2), and the sum set is columns 3 to 252 of lines 3 to 12, so every displacement up to 3 px stays inside the patch.
     - model test of prior 0.75 px with truth 0.90 px, ``test=shifts``
   * - S2
     - high
     - With a centre of dy = +1 the last sums needed line 15, which stripe 0 had 96 cycles before stripe 3, so the round trip grew to 127 cycles. An input pause inside line 14 did the same.
     - Test line l is correlated only after the ``line_go`` of line l + 3, when every stripe holds every line that any centre can need.
     - round-trip assertion, ``test=pause`` (pause after beat 96 of line 14)
   * - S3
     - high
     - Reading a row's prior only when solving let the last row of a swath use the next swath's table, or row 0 the old one.
     - Each row's prior is read once, when its centres are sent, and queued until the row is solved. The swap happens at row 0's centre read.
     - model test of back-to-back swaths, ``test=swaths``
   * - S4
     - medium
     - After a long input pause the resampler read lines 16 and 17 of the next row before they were written.
     - Resampling reads of lines 16 and 17 wait until the next row has written them, except on the swath's last row.
     - ``test=pause`` (3,000-cycle pause after a row)
   * - S5
     - medium
     - The integer peak was chosen on raw product sums, so a brightness ramp moved it to +1 and discarded a good measurement.
     - All nine covariances are formed first and used for the peak, the acceptance test and the parabola.
     - model brightness test (level 200, variance 16)
   * - S6
     - medium
     - An update sent while ``rst_n`` alone was asserted was silently dropped, since the clk side followed the toggle.
     - The ring side keeps an update pending until it is acknowledged and sends it again after a clk reset. Updates while one is pending are refused and flagged.
     - ``test=resets``

Power grid review
=================

The top's grid and bump array changed after the first sign-off runs, so that
part of the specification was reviewed again, against the requirements only.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 35 17

   * - id
     - severity
     - failing case
     - fix or reason for none
     - covered by
   * - P1
     - medium
     - VSS has 55 bumps to VDD's 66 and governs. Its weakest points are on the north and south edges between bump columns, about 44 um from the nearest VSS bump, where a mesh estimate gave 1.6 times VDD's worst drop.
     - No change to the array, since VSS meets the top's 2% (1.21% at (541.2, 2.6)). The specification now reports both rails and names VSS as the governing one.
     - ``make grid-drop``
   * - P2
     - medium
     - The technology LEF gives no resistance and the layer settings stop at M7, so the share of the drop rested on an unstated M8 and M9 resistance. VSS stays under 2% only below about 0.59 ohm per square on M8 and M9.
     - The specification states the values the check uses (M8 0.338, M9 0.356 ohm per square, from the kit's extraction rules). At the command's 0.401 the check reads 1.32% on VSS.
     - ``make grid-drop``; the sensitivity run in the IR record
   * - P3
     - low
     - Neither level counted the drop along a partition's M6 pins between the top's landings, nor on the pin ends fed from one side (up to 2.3 mV at a partition's edge).
     - The top's check now spreads each partition's current along its pins and reports the worst point between landings and at the pin ends, in the top's share. The drop rose from 1.12% to 1.21% on VSS.
     - ``make grid-drop``
   * - P4
     - low
     - The count of feed points depends on the M9 strap offset, which the specification did not give.
     - The specification gives the offset of every strap layer. The grid script sets them, so the 198 and 165 feed points are fixed.
     - ``flow/top/pdn.tcl``, ``make grid-drop``

Speed grade review
==================

The plan of the 1.5 GHz speed grade (release 1.2) was checked against the
requirements before its limits were fixed. The last column names the test or
run that covers each fix in the grade's build.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 35 17

   * - id
     - severity
     - failing case
     - fix or reason for none
     - covered by
   * - G1
     - high
     - Port budgets scaled with the period (270 ps in, 297 ps out) let the first stage take 396.6 ps after the unchanged 300 ps input delay of the swath buffer controller, 30 ps over the cycle at chip level on every pixel input, and left the detector 33 ps short on every output.
     - The grade keeps the specification's budgets in picoseconds, 300 ps in, 330 ps out and 2.2 ns on the ring. Only the partition's own budgets are derived again at 666.6 ps.
     - the sdc and slack checks of ``drv_top-1500``; ``make grade-flat-timing``
   * - G2
     - high
     - The bench checks that the readies rise at exactly edge 11 after reset, and the round-trip monitor counts from ``fit_start``. A pipelined reset fails every run, and a stage added before ``fit_start`` goes uncounted, so the round trip reads short. The window run, timed to the 1.1 RTL, could stop reaching its read-conflict state and still pass.
     - The grade keeps the reset-to-ready edge and ``fit_start`` one cycle after the last accumulator update. Its new stages are in the top's solver, after ``fit_start``. The partition's unit window case runs on the grade's copy.
     - every bench run of ``drv_top-1500``; ``make grade-round-trip``; ``make grade-unit-stripe`` (case ``window_wait``); ``make grade-window-probe``, which shows on a copy of the grade window case that the read-conflict state is reached
   * - G3
     - high
     - The test patches of the arbitration change and the clip patch the unit benches, so a grade edit to those benches breaks a hunk, and with it the 1.0 change and the 1.1 metal build.
     - The base unit benches stay byte-identical. The grade's RTL and constraint changes are patches of their own, applied after the clip's.
     - CI's ``eco-src`` and ``metal-src`` steps; ``make signoff`` and ``make signoff-1.1``
   * - G4
     - medium
     - The 3 mW SRAM figure is the 1.35 GHz estimate. At one access a cycle at 1.5 GHz it is 3.33 mW, so power, IR drop and the top's grid drop read 5.3 mW per partition low.
     - The grade's limits give 3.34 mW per SRAM, scaled with the access rate and rounded up, and the grid-drop check reads them.
     - the power and ir checks of both grade levels; ``make grade-grid-drop``
   * - G5
     - medium
     - CI already takes 19 to 20 minutes, and each changed top's mutant check takes 17.5 of them in two proof processes that together reached 46 of 48 GB, so the grade top's mutants and a third pair of layouts do not fit beside them within 30 minutes.
     - The grade top's mutants come from its whole sign-off run, as for the other changed tops. A CI trial with the grade's lanes measures each lane's time and peak memory before it lands.
     - the CI trial's figures in the README

Ring repair review
==================

The repair of the configuration ring (the status load that skips a shifted
segment, and the partition's ``ring_sdo`` budget for the direct hops) was
checked against the requirements by a reviewer who had no part in it, on a
copy of the ring's unit bench and by hand. No case was found in which a
shifted bit is still changed.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 35 17

   * - id
     - severity
     - failing case
     - fix or reason for none
     - covered by
   * - C1
     - low
     - A second update one ring cycle after the first arrives in the first one's completing cycle. It is refused and ``update_refused`` is set, but the same edge loads the flag's old value, so a read-back 8 cycles later shows 0.
     - None in this repair, which changes no other status behaviour. The flag is sticky, so the next loaded status shows it. Listed as a weak point in the README.
     - none
   * - C2
     - medium
     - A read-back whose update is followed by a ``rst_n`` of 50 ns, or a ``clk`` stop, and then a shift 10 cycles after the update returns what was shifted in, not the status, and the host cannot tell.
     - The specification ("Transfer") counts the 8 cycles from the end of the reset or the stop.
     - ``tests/unit/top/tb_ring.sv``, which checks read-back only after the documented wait
   * - C3
     - low
     - ``ring_update`` raised in the last cycle with ``ring_shift`` high is ignored without a flag, and no document said so.
     - The interface's table of meeting requests and the specification now state it.
     - none beyond the documents
   * - C4
     - low
     - ``ring_rst_n`` falling after the clk side took an update but before the acknowledge returned leaves the update applied, while the documents said it was cancelled.
     - The specification's reset table and the interface now say that an update already taken stays applied.
     - the ring bench's ``ring_rst_n`` sweep over every clk cycle of a transfer
   * - C5
     - low
     - ``ring_sdo`` leaves at least 0.1 ns after the sender's clock and the receiver's input minimum is 0, so hold on a direct hop needs the receiver's ``ring_clk`` within 0.1 ns of the sender's, tighter than the 120 ps skew across the block.
     - The specification's partition budget states the 0.1 ns as the top's share.
     - hold of the top's sign-off and of ``make flat-timing`` at FF, which time every hop
   * - C6
     - low
     - The sign-off entry for ``ring_sdo`` asked for 4.0 ns in shift mode too, weaker than the SDC's 9.0 ns, and the integration notes gave 4.0 ns for both modes.
     - Separate entries for the two modes, and the notes give both figures.
     - the ``sdc`` check of every partition level
