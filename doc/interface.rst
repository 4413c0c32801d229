=========================================
Die registration voter: interface
=========================================

This document gives what is seen at the ports and registers of ``drv_top`` and
of its partition ``drv_stripe``. The behaviour behind them, and every formula,
is in the specification. All data ports are in the ``clk`` domain unless the
table says otherwise; ``ring_*`` ports are in the ``ring_clk`` domain.

Top ports
=========

=======================  ====  ======  =========  ===================================================
port                     dir   width   edge       meaning
=======================  ====  ======  =========  ===================================================
``clk``                  in    1       south      main clock, 740.7 ps
``ring_clk``             in    1       south      ring clock, 5 ns, asynchronous to ``clk``
``rst_n``                in    1       south      clk-domain reset, asynchronous, active low, at least 50 ns
``ring_rst_n``           in    1       south      ring-domain reset, asynchronous, active low, at least 50 ns
``pix_test_valid``       in    1       west       test stream beat valid
``pix_test_ready``       out   1       west       test stream ready (a register; low in reset)
``pix_test_data``        in    64      west       eight pixels, pixel x at bits [8i+7:8i], i = x mod 8
``pix_ref0_valid``       in    1       west       reference 0 stream, as the test stream
``pix_ref0_ready``       out   1       west
``pix_ref0_data``        in    64      west
``pix_ref1_*``           ..    ..      west       reference 1 stream, as above
``pix_ref2_*``           ..    ..      west       reference 2 stream, as above
``det_valid``            out   1       east       detector beat valid (low in reset)
``det_ready``            in    1       east       detector ready
``det_data``             out   128     east       slot j = bits [16j+15:16j] = {difference, reference}
``shift_valid``          out   1       east       one-cycle pulse per patch row
``shift_data``           out   48      east       {R2 dy, R2 dx, R1 dy, R1 dx, R0 dy, R0 dx}, signed, 1/64 pixel
``ring_sdi``             in    1       south      ring serial input
``ring_shift``           in    1       south      shift the ring by one bit per ``ring_clk`` edge
``ring_update``          in    1       south      one-cycle pulse: transfer the configuration
``ring_sdo``             out   1       south      ring serial output (bit 0 of stripe 3's segment)
``scan_en``              in    1       south      scan shift enable; 0 in functional mode
``scan_in``              in    18      south      scan chain inputs
``scan_out``             out   18      south      scan chain outputs
=======================  ====  ======  =========  ===================================================

A stream beat is transferred in a cycle in which both valid and ready are high.
Valid may rise at any time and, once high, must stay high with the data stable
until the transfer. The join needs all four input streams: a test beat and the
three reference beats of the same columns are used together, whatever cycles
they arrive in. ``det_valid`` follows the same rules as a source.

Each detector slot holds one output pixel, {difference, reference}, where the
reference is unsigned and the difference is a two's complement byte. Its range
depends on the build, and the partition's ``res_data`` carries the same bytes:

==================  ==============  ==========================================
build               difference      a test difference of -128 or less gives
==================  ==============  ==========================================
frozen              -128 to +127    -128 (0x80)
arbitration change  -128 to +127    -128 (0x80)
metal               -127 to +127    -127 (0x81)
==================  ==============  ==========================================

The metal build therefore never sends a difference byte of 0x80.

Scan chains: ``scan_in[1:0]`` and ``scan_out[1:0]`` are the top's own chains
(clk domain, then ring domain); chains 2 + 4S to 5 + 4S belong to partition S
(three clk-domain chains, then one ring-domain chain). In the RTL each chain's
output is tied low; the chains are stitched in the layout.

Partition ports
===============

Every partition input is registered next to its pin inside the partition, and
every output comes from a register. The ring inputs are the exception: the
segment's shift register takes ``ring_sdi`` directly and ``ring_shift`` and
``ring_update`` drive its enables, which the 5 ns ring clock allows.

=========================  ====  ======  ===================================================
port                       dir   width   meaning
=========================  ====  ======  ===================================================
``clk``, ``ring_clk``      in    1       clocks, as at the top
``rst_n``, ``ring_rst_n``  in    1       the top pins, unsynchronized; the partition synchronizes them
``scan_en``                in    1       scan shift enable
``scan_in``, ``scan_out``  i/o   4       chains 0 to 2 in the clk domain, 3 in the ring domain
``wr_valid``               in    1       a quad word for this stripe
``wr_ready``               out   1       the next line to be started is free (see below)
``wr_data``                in    256     {R2, R1, R0, T} beats: T at [63:0], R0 [127:64], R1 [191:128], R2 [255:192]
``wr_apron_valid``         in    1       an apron word for this stripe
``wr_apron_east``          in    1       1: from the east neighbour (its local columns 0, 1); 0: from the west neighbour (its columns 254, 255)
``wr_apron_data``          in    48      {R2 c1, R2 c0, R1 c1, R1 c0, R0 c1, R0 c0}, 8 bits each, c0 the lower column
``line_go``                in    1       one-cycle pulse: a swath line is complete in all four stripes
``solve_center_valid``     in    1       one-cycle pulse: the centres of the next patch row
``solve_center_data``      in    20      {last_row, first_row, cy2, cx2, cy1, cx1, cy0, cx0}, centres 3 bits signed
``solve_shift_valid``      in    1       one-cycle pulse: the solved shift of the oldest unsolved row
``solve_shift_data``       in    48      as ``shift_data``
``peak_valid``             out   1       one-cycle pulse: the peaks of the row just correlated
``peak_data``              out   150     reference k at [50k+49:50k] = {wy[15:0], my[8:0], wx[15:0], mx[8:0]}
``res_valid``              out   1       a pair of output pixels
``res_ready``              in    1       the packer can take pairs (see below)
``res_data``               out   32      {pixel 2n+1, pixel 2n}, each {difference, reference}
``ring_sdi``               in    1       ring serial input from the previous segment
``ring_shift``             in    1       as at the top
``ring_update``            in    1       the top's update pulse, withheld when the top segment's scope bit is set
``ring_sdo``               out   1       bit 0 of this segment
=========================  ====  ======  ===================================================

Flow control across the partition boundary
------------------------------------------

Registers on both sides of each partition port make ``wr_ready`` and
``res_ready`` several cycles old when they are used, so neither is a plain
handshake:

- ``wr_ready`` describes the next line that the partition has not started. The
  split samples it only before the first word of a stripe's line (and, for the
  west apron, before the previous stripe's last word). Once a line has started,
  the partition takes all 32 words and the two aprons of it, whatever the gaps
  between them. ``wr_valid`` is a single-cycle transfer with no ready.
- ``res_valid`` may be sent in any cycle in which the partition's registered
  copy of ``res_ready`` is high. The packer lowers ``res_ready`` while it has
  room for fewer than 8 more pairs, so the pairs in flight always fit.

Order where requests meet
=========================

=====================================================  =============================================================
case                                                   outcome
=====================================================  =============================================================
writer and a read engine on one bank in one cycle      the writer wins; the read retries the next cycle
correlation and resampling reads on one bank           correlation wins; resampling retries
correlation read of a word not yet written             cannot happen: a line is correlated only after its ``line_go``
resampling read of lines 16, 17 not yet written        the resampler waits for them (not on the swath's last row)
writer reaching a line still needed by the resampler   ``wr_ready`` stays low until the line is released
detector backpressure on a row boundary                results stop; the next row's shift waits in the pending set
solved shift while the resampler is busy                held in the one-deep pending set
ring write to the active table                          dropped and counted in ``dropped_writes``; no table changes
table write racing the swap at a swath's first row      the swap is decided when row 0's centres are read; a write
                                                        transferred before that lands in the table that was then
                                                        inactive, or is dropped if it names the active one
``ring_update`` while an update is pending              refused, ``update_refused`` set, nothing changes
``ring_update`` while the ring domain is in reset       ignored
``ring_update`` with ``ring_shift`` high                ignored; ``update_refused`` is not set
update pending when ``rst_n`` is asserted alone         sent again after the reset ends
update acknowledged before ``rst_n`` is asserted        not repeated
``ring_rst_n`` asserted alone during a transfer         cancelled if the clk side has not taken it yet; a taken one stays applied
read-back during traffic                                status is captured in the clk cycle that takes the update
``ring_shift`` before an update's status is loaded      that status is dropped; every shifted bit is kept
=====================================================  =============================================================

Configuration ring
==================

The ring is, from ``ring_sdi``: the top segment, stripe 0, stripe 1, stripe 2,
stripe 3, then ``ring_sdo``. The top registers ``ring_sdi``, ``ring_shift`` and
``ring_update`` at its pins and drives every segment from those registers in
the same cycle, and ``ring_sdo`` leaves from a register that samples stripe 3's
bit 0. The host therefore sees a 490-bit shift register with one ``ring_clk``
cycle of latency at the input and one at the output. Bit 0 of a segment is the one nearest
``ring_sdo``. Configuration fields are written by the host; status fields are
loaded by the handshake and only read.

Top segment (102 bits)
----------------------

=========  ===================  ======  ========  ==========================================================
bits       field                kind    reset     meaning
=========  ===================  ======  ========  ==========================================================
0          ``scope``            config  0         1: this update is for the top segment only
8:1        ``swath_rows``       config  0         patch rows per swath minus one (1 to 256 rows)
24:9       ``prior_weight``     config  1         W0 of the solver; 0 is taken as 1
25         ``table_write``      config  0         write ``table_data`` to entry ``table_addr`` of table ``table_sel``
26         ``table_sel``        config  0         the table that a write or mark names
34:27      ``table_addr``       config  0         patch row of the entry
82:35      ``table_data``       config  0         the prior, shift beat format
83         ``table_complete``   config  0         mark table ``table_sel`` complete
84         ``active_table``     status  0         the table in use
92:85      ``swap_count``       status  0         swaps since reset, wrapping
100:93     ``dropped_writes``   status  0         writes and marks naming the active table, saturating at 255
101        ``update_refused``   status  0         an update arrived while one was pending (ring domain, sticky)
=========  ===================  ======  ========  ==========================================================

Reset values of configuration fields are those of the clk-domain registers
after ``rst_n``; the ring-side shift register resets to zero.

Stripe segment (97 bits, one per partition)
-------------------------------------------

=========  ===================  ======  ========  ==========================================================
bits       field                kind    reset     meaning
=========  ===================  ======  ========  ==========================================================
23:0       ``floor``            config  0         vote floor F of the arbitration change; held and transferred, no function in the frozen build
47:24      ``height0``          status  0         height TH of reference 0 for the last patch row fitted
71:48      ``height1``          status  0         reference 1, as above
95:72      ``height2``          status  0         reference 2, as above
96         ``update_refused``   status  0         as in the top segment
=========  ===================  ======  ========  ==========================================================
