=====================================
Die registration voter: specification
=====================================

The die registration voter aligns each test die of a wafer inspector's swath with
its three hexagonal neighbours and streams the voted reference and the clipped
test difference to the defect detector. It runs at 1.35 GHz (``clk``, 740.7 ps)
on ASAP7 and is built as one top level, ``drv_top``, around four instances
(``u_stripe0`` to ``u_stripe3``) of one hardened partition, ``drv_stripe``.
Partition ``u_stripeS`` owns the 256-pixel stripe of swath columns 256S to
256S + 255.

This document is the reference for the RTL, the reference model in
``model/`` and the testbench. Port and register tables are in the interface
document (``doc/interface.rst``). Where the two disagree, this document wins.

Terms
=====

=================  ==============================================================
term               meaning
=================  ==============================================================
die                one of the four images: test (T) and references 0 to 2 (R0 to R2)
swath              1024 columns by 16 R lines, R patch rows (1 to 256, ring setting)
patch row          16 consecutive lines of the swath; row p holds lines 16p to 16p + 15
patch              one stripe of one patch row: 256 columns by 16 lines
beat               64 bits of one die stream, eight 8-bit pixels
quad word          the four dies' beats of one column group, 256 bits
half               one of the two patch buffers of a partition (row p uses half p mod 2)
local column       c = x - 256 S inside stripe S
local line         l = y - 16 p inside patch row p
=================  ==============================================================

Pixels are unsigned 8-bit. Shifts are signed 8-bit in 1/64 pixel, so the range
is -2.0 to +1.984 pixels. A positive dx means that the reference pixel matching
test pixel (x, y) lies at x + dx.

Data flow
=========

Normal operation
----------------

The swath buffer controller sends the swath in raster order on four 64-bit
valid/ready streams, 128 beats a line. Pixel x of a line is in beat x / 8,
bits [8i+7:8i] with i = x mod 8. The top joins the four streams beat by beat
and routes each quad word to the partition of its column. A line of a stripe is
therefore 32 consecutive beats, and stripe 3 always receives the last 32 beats
of a line.

Before the first beat of each patch row the top reads that row's prior from the
active position table and sends each partition the search centres derived from
it. Each partition writes the row into its loading half and correlates it line
by line, in lock step with the other three. When the last correlation sum of a
row is in, each partition fits the correlation surfaces, sends the peaks and
weights to the top, and the top solves one shift per reference from the four
stripes and the prior. The shift goes back to every partition, which resamples
its patch with it, votes, and streams the results to the top's packer. The
packer sends one 128-bit detector beat per cycle, with two pixels from each
stripe.

The shift of a row is also sent on the ``shift_*`` port as one pulse per row.

Output formats
--------------

Detector beat n (0 to 127) of swath line y carries swath columns 256S + 2n and
256S + 2n + 1 in slots 2S and 2S + 1, for S = 0 to 3. Slot j is
``det_data[16j+15:16j]`` = {difference, reference}, both 8 bits, where the
reference is the voted (median) resampled reference and the difference is the
signed, clipped test difference. Lines leave in swath order.

A shift beat is ``shift_data[47:0]`` = {R2 dy, R2 dx, R1 dy, R1 dx, R0 dy,
R0 dx}, each signed 8 bits in 1/64 pixel. ``shift_valid`` is high for exactly
one cycle per patch row, in row order, and has no ready. Row p's pulse comes
after its last input beat and before its first detector beat. The same 48-bit format
is used for a prior in the position table and for the solved shift sent to the
partitions.

Partition
=========

Bank organization
-----------------

Each partition holds 16 SRAMs of 256 x 64 bits (``drv_sram_256x64``): four
banks for each die. A patch of one die is 16 lines of 32 words. Word w of a
line holds local columns 8w to 8w + 7. Words are placed by

- bank = 2 line[0] + word[0]
- address = {half, line[3:1], word[4:1]}

so two halves of 16 lines of 32 words fill the four banks exactly. Consecutive
words of a line alternate between two banks, and the lines above and below use
the other two.

A bank does one access per cycle. The read data is registered at the macro
output before the crossbar, because the access takes 218 ps of the 740 ps
cycle (240 ps with the 10% derate for a typical-only view). Three requesters
share the banks of each die, in fixed priority:

1. the writer (``drv_bank_writer``), one word a cycle while a line arrives;
2. the correlation read engine;
3. the resampling read engine.

Every loser retries the next cycle. Both read engines fetch ahead of the lanes
into their window registers (``drv_bank_xbar``), so that a lost cycle does not
stall a lane. With LANES = 2 the writer takes at most one access a cycle on the
two banks of one line parity, the correlation engine needs 0.75 reads a cycle
on a reference die and the resampler 0.5; no bank carries more than 0.75
accesses a cycle on average, and during a write burst each bank of the writer's
line parity still has half of its cycles free, which is twice what the
correlation engine needs from it.

Line release
------------

A half is reused every second patch row, one line at a time. The writer of row
r may write line L of half r mod 2 (which still holds row r - 2) only when:

- the resampler has finished output line min(L + 2, 15) of row r - 2, and
- for L = 14 and 15, the resampler has finished output line L - 14 of row r - 1
  (line 14 and 15 of row r - 2 are lines -2 and -1 of row r - 1).

Until then ``wr_ready`` is low. Because lines are released one at a time, the
load of row r follows that of row r - 1 without a gap in normal traffic. The
first two rows after reset find both halves free.

The apron of a line (below) is released together with the line.

Apron
-----

The resampler of stripe S reads up to two columns beyond its stripe. Each
partition keeps, for each half, line and reference die, the two columns of each
neighbouring stripe next to it: local columns 254 and 255 of stripe S - 1 (the
west apron) and local columns 0 and 1 of stripe S + 1 (the east apron). That is
2 halves x 16 lines x 2 sides x 3 dies x 2 pixels x 8 bits = 3,072 flip-flops
(``drv_apron``). The split sends the west apron with word 31 of stripe S - 1
and the east apron with word 0 of stripe S + 1, on the ``wr_apron_*`` port.
At the swath's outer edges no neighbour exists, and the partition fills the
apron with its own edge column: at word 31 of every line the east apron is
loaded with two copies of column 255, and a real east apron, which always
arrives later, overwrites it; at word 0 the west apron is loaded with two
copies of column 0 if no west apron came for that line. The resampler always
reads columns -2, -1, 256 and 257 from the apron, so clamping at the swath's
outer columns follows without a stripe index. A west apron belongs to the line
that the writer will start next and an east apron to the line it finished
last; aprons arrive only between the lines of their own stripe.

Search centres and correlation
------------------------------

For row p and reference k the top sends the search centre
(cx_k, cy_k) = ((Px_k + 32) >>> 6, (Py_k + 32) >>> 6), where (Px_k, Py_k) is
the prior of row p and >>> is an arithmetic shift. This rounds the prior to the
nearest pixel (halves upward), so centres lie in -2 to +2. The nine
displacements searched are (dx, dy) = (cx + ox, cy + oy) for ox, oy in
{-1, 0, +1}, so displacements reach 3 pixels.

The sum set is the same for every displacement and every centre: test pixels
at local columns 3 to 252 of local lines 3 to 12, N = 2,500 pixels. Every
reference pixel that a displacement needs then lies inside the same patch, and
no apron or other half is read by the correlation.

For each reference k and offset o = (ox, oy), each lane accumulates over its
share of the sum set:

===========  =========================================  ===========
sum          definition                                 width
===========  =========================================  ===========
A_k(o)       sum of t(c, l) r_k(c + dx, l + dy)          30 bits
B_k(o)       sum of r_k(c + dx, l + dy)                  20 bits
T            sum of t(c, l)                              20 bits
===========  =========================================  ===========

Products are 16 bits unsigned. The largest sums are 162,562,500 (A) and
637,500 (B, T), so no accumulator can overflow. The peak fit adds the lanes'
sums exactly.

The correlation of test line l uses reference lines l + dy, that is l - 3 to
l + 3. A line of all four stripes is complete when stripe 3's last beat of that
line has been accepted, and the split then pulses ``line_go`` to all four
partitions in the same cycle. Test line l (3 to 12) is correlated after the
``line_go`` of line l + 3. Correlation runs at LANES pixels a cycle, needs no
data from another partition and never waits on the banks (the lanes start each
line a fixed number of cycles after its trigger and the engine's prefetch must
be ahead; a prefetch underrun is a design error caught by an assertion). So all
four partitions make their last correlation sum of a row in the same cycle.

The centres of row p + 1 arrive before its first beat, while row p's last
correlation lines are still running, so a partition keeps the centres of the
row being loaded apart from those of the row being correlated. With LANES = 1
the correlator may still be working on row p when row p + 1 starts to load; it
then keeps a queue of ``line_go`` triggers and runs the lines back to back.

Peak fit
--------

``drv_peak_fit`` is shared by the lanes. For each reference it forms the nine
covariances and fits them. Every named truncation point below is part of the
bit-exact behaviour:

1. Covariance, exact: C(o) = 2500 A(o) - T B(o), at most 40 bits signed.
2. **Truncation TC**: Cs(o) = C(o) >>> 12 (arithmetic shift, rounding toward
   minus infinity), 28 bits signed.
3. Integer peak: o* is the offset with the largest Cs. Ties go to the first in
   the order (-1,-1), (0,-1), (+1,-1), (-1,0), (0,0), (+1,0), (-1,+1), (0,+1),
   (+1,+1), that is index 3 (oy + 1) + (ox + 1).
4. X axis from the centre row: L = Cs(-1,0), M = Cs(0,0), R = Cs(+1,0),
   D = 2M - L - R. The axis is accepted when M >= L, M >= R and D > 0.
   Then abs(R - L) <= D, so the vertex lies within half a pixel.

   - accepted: qx = sign(R - L) floor(32 abs(R - L) / D), in -32 to +32;
     mx = 64 cx + qx; **truncation TW**: wx = min(D >> 6, 65535).
   - rejected: mx = 64 (cx + ox*), wx = 0.

5. Y axis alike from the centre column: U = Cs(0,-1), M, V = Cs(0,+1), with
   qy = sign(V - U) floor(32 abs(V - U) / D') and D' = 2M - U - V.
6. **Truncation TH**: the height h = max(Cs(o*), 0) >> 3, 24 bits unsigned.

mx and my are 9 bits signed (-224 to +224) in 1/64 pixel relative to the
partition's own data. The fit never divides by zero, because a rejected axis is
not divided. The height is not used by the frozen design's vote; it travels
with its row and is read back through the ring (the arbitration change adds its
use).

Resampler
---------

Once row p's solved shift (sx_k, sy_k) is registered, the resampler produces
every pixel (x, y) of the patch in raster order, LANES consecutive pixels a
cycle. For each reference k:

- ix = x + (sx >>> 6), fx = sx & 63; iy = y + (sy >>> 6), fy = sy & 63
  (x, y in swath coordinates);
- the four neighbours r(ix, iy), r(ix + 1, iy), r(ix, iy + 1), r(ix + 1, iy + 1)
  are read with each column clamped to 0 to 1023 and each line to the swath,
  0 to 16 R - 1;
- top = r(ix, iy) (64 - fx) + r(ix + 1, iy) fx, and bottom alike from iy + 1;
- v_k = (top (64 - fy) + bottom fy + 2048) >> 12, 8 bits (**truncation TR**,
  round half up).

Columns beyond the stripe come from the apron, lines -2 and -1 from the other
half (row p - 1) and lines 16 and 17 from the other half (row p + 1). Only the
swath's outer columns and its first and last rows clamp. Lines 16 and 17 of a
row that is not the swath's last are read only after they are complete in
every stripe, with their aprons, which the partition tells from the count of
``line_go`` pulses since row p + 1 started: the resampler waits for that (in
normal traffic they arrive about 1,700 cycles earlier).

Vote
----

``drv_median_vote`` takes the test pixel t and the three resampled references:
m = median(v0, v1, v2), and d = t - m clipped to -128 to +127 (two's
complement byte). The output pixel is {d, m}. The metal build clips to -127
instead of -128 (below).

Vote with a floor (arbitration change)
--------------------------------------

The arbitration change is built as an ECO on the frozen partition (``eco/``,
``make eco-layout``). It leaves a reference whose correlation peak is weak out of the
vote. The floor F is the 24-bit ``floor`` field of the partition's own ring
segment, so each partition has its own floor. In the cycle in which row p's fit
completes (the cycle before ``peak_valid`` rises), the partition compares each
reference's height h_k (truncation TH) with the floor held in the clk domain
in that cycle. Reference k is weak for row p when h_k < F, unsigned. A floor
written later does not change the flags of a row that is already fitted.

The three weak flags join row p's shift in the pending set and travel with
every pixel of row p through the lane, so each output pixel is voted with the
flags of its own row, also while the previous row's last pixels are still in
the lane. The vote then takes:

==================  ===========================================================
weak references     voted reference m
==================  ===========================================================
none                median(v0, v1, v2)
one, k              (v_a + v_b) >> 1 over the other two (**truncation TV**,
                    rounding down)
two                 v of the one reference that is not weak
all three           median(v0, v1, v2)
==================  ===========================================================

and d = t - m clipped as before. With all three weak no reference is trusted
more than another, so the vote falls back to the median. The floor resets to
0, and no height is below 0, so with the floor at its reset value the ECO
build gives exactly the frozen build's output. The heights read back through
the ring, the peaks, the shifts and the timing of every port are unchanged.

For example, with F = 4,000 and heights (9,120, 3,650, 7,400) reference 1 is
weak, and pixels with v = (100, 140, 104) vote m = (100 + 104) >> 1 = 102,
where the frozen build takes the median 104.

Symmetric clip (metal build)
----------------------------

Release 1.1 adds a third build, the metal build. It is the arbitration change
with one more change of function, made in metal alone by rewiring spare cells
on the spare base (the changed partition laid out again from synthesis with
spare cells). The metal build clips d = t - m to -127 to +127, where the frozen
build and the arbitration change clip it to -128 to +127. A difference of -127
or below therefore gives -127 (0x81), and -128 (0x80) never leaves the block.

The vote's output register still holds -128. The lane maps it to -127 on its
way to the result FIFO, by setting bit 0 of the difference byte (bit 8 of the
output pixel) where the byte is 0x80, so the FIFO and every port downstream
see only the new range. We put the change after the register because the
path into it has about 100 ps of slack at the slow corner, too little for
the three gate levels of the fix, and the path from it to the FIFO has over
200 ps. Nothing else changes. The voted reference, the
heights, the shifts, the ports and the cycle of every beat are those of the
arbitration change, and a pixel differs from that build's only where the
arbitration change gives d = -128. For example, t = 16 and m = 146 give
d = -127 in the metal build and -128 in the other two.

Result FIFO
-----------

``drv_result_fifo`` takes LANES pixels a cycle from the lanes and gives pairs of
pixels (local columns 2n and 2n + 1 of one line) to the packer on ``res_*``. The
resampler issues a pixel group only when the FIFO has room for it after every
group already in the lanes, so the lanes never stall. Its depth is 8 groups of
LANES pixels plus the lane latency, which covers the boundary loop of the
packer's ready (two registers) and the resampler's restart.

Pending set
-----------

``drv_patch_ctrl`` keeps separate half pointers for the writer, the correlator
and the resampler. A solved shift that arrives while the resampler still works
on the previous row waits in a one-deep pending set together with that row's
first/last-row flags. The heights go from the fit to the ring segment
directly, since nothing else in the frozen partition uses them. The
arbitration change adds the row's three weak flags to the pending set. The resampler takes the pending set
when it finishes its row. A third row cannot arrive, because its load needs the
lines that the current resampling holds.

Top
===

Stream join
-----------

``drv_stream_join`` has a two-entry skid buffer on each input stream, so every
``pix_*_ready`` is a register. A joined quad word is taken when all four buffers
hold a beat and the split accepts it. ``pix_*_ready`` and ``det_valid`` fall
at the third ``clk`` edge after ``rst_n`` falls, and ``pix_*_ready`` rise at the
11th edge after it rises; a beat that moves after ``rst_n`` falls is lost with
the reset.

Split
-----

``drv_stripe_split`` counts beats, lines and patch rows of the swath. Beat b of
a line (0 to 127) goes to stripe b / 32 as word b mod 32. A partition's
``wr_ready`` is checked once per line, before the first write of that line
reaches it: stripe 0's at its word 0, and stripe S's (S = 1 to 3) at stripe
S - 1's word 31, which writes stripe S's west apron. Once that beat is taken
the line runs to its end without another check, because the partition has
already started it. Word 0 of stripes 1 to 3 writes the previous
partition's east apron at the same time. ``line_go`` reaches all four partitions in the same cycle as stripe 3's word
31, from the same column registers.

With LANES = 1 the split accepts at most one quad word every second cycle, so
the input runs at 4 pixels a cycle and the correlator keeps up.

Before accepting the first beat of a patch row the split asks the shift solver
for that row's centres, and waits until they have been sent. Row 0 of a swath
is requested only once the swath's first quad word is waiting, so that the
table swap and the swath length are decided as late as possible; later rows
are requested as soon as the previous row's last beat is accepted. The swath
length (``swath_rows``) is latched with row 0's request, because row 0's
centres already carry the last-row flag.

Position table and swap
-----------------------

``drv_site_table`` holds two tables, each one SRAM of 256 x 64 bits; entry p of
a table is the 48-bit prior of patch row p (bits [47:0], shift beat format).
One table is active. The ring writes entries of either table: each write names
its table, and a write to the active table is dropped and counted in
``dropped_writes``. The ring marks a table complete with ``table_complete``.

When the solver reads the centres of row 0 of a swath, it first swaps tables if
the inactive one is complete: the inactive table becomes active, the old active
one becomes inactive and not complete, and ``swap_count`` increments. If the
inactive table is not complete, the swath uses the active table again.

When a swap, a table write or a mark fall in one cycle, the swap acts first
and the write or mark is judged against the new active table. Until the first
swap after ``rst_n`` the SRAMs are not read and every prior is zero, so that
unwritten SRAM contents never reach the datapath.

Each row's prior is read once, when its centres are sent, and kept in a
four-entry queue until that row is solved. A swap can therefore never give a
row the prior of another swath.

Shift solver
------------

When all four partitions' peaks of a row are in, ``drv_shift_solver`` computes
for each reference k and axis, with the row's prior P and the ring's prior
weight W0 = max(prior_weight, 1):

- num = W0 P + sum over stripes of w_S m_S (27 bits signed);
- den = W0 + sum of w_S (at least 1, 19 bits);
- **truncation TS**: s = sign(num) floor(abs(num) / den), then saturated to
  -128 to +127.

This is the weighted least-squares solution for one shift from five
observations. With every weight zero the prior is returned exactly.

Packer
------

``drv_out_pack`` takes one pair from each partition's FIFO per detector beat,
only when all four have a pair, and sends it through a two-entry output skid
buffer. Rows, lines and beats are never reordered.

Configuration ring
==================

The ring is a daisy-chained shift register on ``ring_clk``:
``ring_sdi``, the top segment (102 bits), stripe 0 to stripe 3 (97 bits each),
``ring_sdo``; 490 bits in all. On each ``ring_clk`` rising edge with
``ring_shift`` high every segment shifts by one bit toward ``ring_sdo``: a
segment's register SR becomes {sdi, SR[W-1:1]} and its sdo is SR[0]. The host
therefore shifts the bit that lands at SR[0] of stripe 3 first.

A pulse on ``ring_update`` (one ``ring_clk`` cycle, with ``ring_shift`` low)
copies each segment's configuration fields to its held register and starts a
transfer into the clk domain. The top segment's ``scope`` bit, when set,
restricts the update to the top segment: the top does not pass the pulse to the
partitions. A table write therefore needs 102 shifts and one update.

Transfer
--------

Each segment moves its held configuration into the clk domain by a toggle
handshake:

1. The ring side toggles ``req`` and sets its ``pending`` flag.
2. The clk side synchronizes ``req`` (``drv_sync``, two flip-flops). When it
   differs from its ``ack`` and neither reset is asserted, the clk side takes
   the held configuration (it is stable while ``pending`` is set), captures its
   status into a held status register and toggles ``ack``.
3. The ring side synchronizes ``ack``. When it equals ``req``, the ring side
   clears ``pending`` and copies the held status into the status fields of SR,
   unless the ring has shifted since the update was accepted.

The acknowledge normally returns about four ``ring_clk`` cycles after the
update, but it can come much later, after a ``rst_n`` or while ``clk`` is
stopped. A segment that has shifted in the meantime holds bits of the host's
next image in its status fields, so it drops that update's status and keeps
the shifted bits. The host may therefore shift the next image in any cycle
after an update, and every bit lands where it was shifted. An update that
arrives while ``pending`` is set is refused: it changes nothing and sets the
segment's sticky ``update_refused`` flag. An update with ``ring_shift`` high
is ignored and sets no flag. A read-back is an update (with the configuration
unchanged) followed, at least 8 ``ring_clk`` cycles later and with
``ring_shift`` low until then, by a full shift. The 8 cycles count from the
later of the update and the end of any ``rst_n`` or ``clk`` stop, since a
status that is not loaded before the first shift is dropped and the fields
then read back what the host shifted in.

Configuration fields take effect in the clk domain on the cycle after the
transfer. ``swath_rows`` and ``prior_weight`` are used from the next swath and
the next solve. A table write or mark acts once per transfer.

Resets
======

Both resets are asynchronous at the pins and active low. Each is synchronized
into both domains by ``drv_reset_sync``; inside the design every reset is
synchronous. The minimum assertion of either pin is **50 ns** (67 clk cycles,
10 ``ring_clk`` cycles). That covers the two-flip-flop synchronizer in the slower
domain, the synchronous clearing of every pipeline (the longest, the lane and
fit pipelines, is under 40 cycles), and a full pass of the handshake in both
directions.

=====================  ==============================================================
reset                  effect
=====================  ==============================================================
``rst_n`` alone        Every clk-domain register returns to its reset value: the
                       join, split, banks' control, lanes, fit, solver, packer,
                       configuration (defaults), both tables marked not complete,
                       table 0 active, swap count and dropped-write count zero.
                       SRAM contents are kept but not used. ``pix_*_ready`` and
                       ``det_valid`` go low. Ring side: an update that is pending
                       when the ring side sees the reset is resent after the reset
                       ends, so it is not lost; an update that was already
                       acknowledged is not repeated. Ring shifting goes on.
``ring_rst_n`` alone   Every ring-domain register returns to its reset value:
                       shift registers, held configuration, ``req``, ``pending``
                       and ``update_refused``. A pending update that the clk side
                       has not yet taken is cancelled; one already taken stays
                       applied.
                       The clk side follows the toggle without taking a transfer
                       while it sees the ring reset, so none is fired or
                       replayed. The clk-domain configuration and tables keep
                       their values and traffic goes on.
both                   Both of the above.
=====================  ==============================================================

The clk side takes no transfer in the cycles in which it sees either reset,
and the ring side takes no update while it is in reset. ``ring_shift`` and
``ring_update`` act from the third ``ring_clk`` edge after ``ring_rst_n``
rises; earlier pulses are ignored. During either reset
the clk side's ``ack`` follows the synchronized ``req``, so an acknowledged
update is never repeated. The ring side raises no new ``req`` toggle while it
sees the clk reset; an update that is pending then, or arrives then, is sent
once it sees the reset end. An update that the clk side took in the last
cycles before its reset, but whose acknowledge had not yet reached the ring
side, is therefore sent again after the reset and applied to the cleared
configuration.

Schedule and round trip
=======================

A patch row takes 2,048 input cycles at 8 pixels a cycle. With LANES = 2 a
partition correlates a line in 125 cycles, within the 128 cycles of a line, and
resamples a patch in 2,048 cycles. The design is built with LANES = 1 (the
nearest to the cell estimate), so the input runs at 4 pixels a cycle, a line
takes 256 cycles and each correlation line 250. In the workload run, stripe
3's last line of a row arrives 4,096 cycles after the row began; its last
correlation line (test line 12, started on the ``line_go`` of line 15) ends
274 cycles later, and the first row's resampler starts 33 cycles after that. The load of row k + 2 follows row k + 1
without a gap, and the shift of row k + 1 waits in the pending set while row k
finishes.

The throughput goal is 98% of min(8, 4 LANES) output pixels a cycle, measured
over patch rows 1 onward of a swath of at least six rows, with every input valid
and ``det_ready`` high. The testbench prints it as ``FIGURE rate_permille N``.

The shift round trip runs from a partition's last correlation accumulator
update of a row to that row's solved shift registered in the partition. It must
be at most 40 cycles; an assertion in ``drv_stripe`` checks every row.

=============================================================  ======
step                                                            cycles
=============================================================  ======
last accumulator update to the fit's start                      1
peak fit: lane sum, covariances, peak, acceptance, divide       13
partition output register, top column register                  2
shift solver: input register, products, sums, divide, output   16
top column register, partition input register                   2
total, against 40                                               34
=============================================================  ======

The dividers take one quotient bit a cycle. The table is the budget of each
step. On the workload the round trip measures 31 cycles on every row in all
four partitions (``make round-trip``, from the last accumulator update to the shift in the
partition's input register, the events of the assertion), so the real top
takes 16 cycles from ``peak_valid`` to ``solve_shift_valid``. The partition's
unit bench, whose stand-in for the top takes 19, measures 34. The assertion in
``drv_stripe`` checks every row of every bench run against 40.


Arithmetic summary
==================

============  ========================================  ============================
point         operation                                 result
============  ========================================  ============================
products      t r                                       16 bits unsigned
A, B, T       lane and partition sums                   30, 20, 20 bits
C             2500 A - T B                              40 bits signed, exact
TC            C >>> 12                                  28 bits signed
TW            min(D >> 6, 65535)                        16 bits unsigned
TH            max(Cs(o*), 0) >> 3                        24 bits unsigned
q             sign floor(32 abs(R - L) / D)             -32 to +32
solver        sign floor(abs(num) / den), saturated     8 bits signed
TR            (top (64 - fy) + bottom fy + 2048) >> 12  8 bits
vote          clip(t - median, -128, 127)               8 bits signed
TV            (v_a + v_b) >> 1 (arbitration change)     8 bits
vote (metal)  clip(t - m, -127, 127)                    8 bits signed, never -128
============  ========================================  ============================

Size, floorplan and clocking
============================

``LANES`` is the sizing parameter in ``drv_pkg``, accepted 1 to 3. The plan
took LANES = 2 and estimated 65,000 cells per partition and 27,000 at the top.
The design is built with LANES = 1, the value nearest the estimate. Synthesis
gives 78,121 cells per partition, 20% over the estimate, and 29,295 at the top,
9% over, both within the ceiling of twice the estimate (the release run of
the repaired design). These counts leave out the SRAMs and, at the top, the
partitions. At LANES = 2 the partition synthesized to 105,270 cells, on
the RTL just before the freeze, in which the partition's port registers still
had load enables (run record "Synthesis at LANES = 1 to 3").

The tables count the cells of each part in the synthesized netlists of the
frozen RTL, before the ring repair, which came to 77,841 and 29,404 cells. A
register counts under its own part, and a gate under the registers that it
feeds, split evenly where it feeds several parts. Figures are rounded to
tens.

===============================================  ======  =========
partition                                        cells   registers
===============================================  ======  =========
peak fit, exact covariances and their sums       17,760  1,982
peak fit, six dividers                           3,910   524
peak fit, peak search, weights and heights       3,130   519
windows of the three reference dies              15,070  3,507
windows of the test die                          1,990   481
crossbar and die ports                           6,240   1,010
one lane, correlator                             15,050  2,462
one lane, resampler and vote                     3,070   319
banks and their read registers                   4,730   1,456
apron                                            3,280   3,072
ports, control, result FIFO, ring and writer     3,610   1,250
total                                            77,841  16,582
===============================================  ======  =========

The partition's excess lies in the parts that do not scale with the lanes. The
fit forms the 27 covariances exactly, at 40 bits, and has six dividers, 21,670
cells together. Both read engines keep windows of all three reference dies,
the apron holds 3,072 flip-flops and the banks 1,024 read registers at the SRAM
outputs. Outside its lane the partition has 59,720 cells, so a single lane of
18,120 already takes it past the estimate, and LANES = 2 comes to 1.62 times
the estimate.

===============================================  ======  =========
top                                              cells   registers
===============================================  ======  =========
shift solver, products and sums                  7,160   814
shift solver, six dividers                       1,970   348
shift solver, held peaks, queue and outputs      4,250   1,200
packer, one FIFO per partition                   6,880   2,232
packer, output skid buffer                       1,900   259
split and its column registers                   4,090   1,266
stream join                                      1,750   528
ring, tables, reset synchronizers and ports      1,410   382
total                                            29,404  7,029
===============================================  ======  =========

Synthesis keeps every register under its RTL name and polarity, so that the
equivalence and sign-off checks can pair the registers one to one. A trial
synthesis without that rule gives 76,291 cells in the partition and 27,632 at
the top. In the partition the rule keeps 295 registers and costs 1,550 cells
(2%). Of those registers 208 are the correlator's copies of the test pixel, one
for each product, which were added for timing. At the top it keeps 305
registers and costs 1,772 cells, three quarters of the top's excess. Of those
registers 204 are the solver's copies of the centre and shift registers, one
for each partition. Without the rule the top would be 2.3% over its estimate.

Registers are 21% of the partition's cells and 24% of the top's. The kit's
flip-flops have an inverted output only, and 8,962 inverters in the partition
and 6,254 at the top sit directly after a register.

The RTL is frozen at commit ``54318b0``: the sign-off runs of both levels
called for no change to it. A later change needs a reason from a report, a
review or a failing test. The one since is the ring segment's status load
("Transfer"), mended in every build for a failing test. The outlines below
come from the layout at 63% starting utilization and are fixed from the
freeze on, so a later change moves the utilization at start instead (all in
um):

==========  ====================  ============================  ===========
level       die                   core                          die area
==========  ====================  ============================  ===========
drv_stripe  245.754 x 129.060     244.674 x 127.980 at (0.540,   31,717 um2
                                  0.540)
drv_top     542.268 x 271.140     541.080 x 269.730 at (0.594,   147,031 um2
                                  0.810)
==========  ====================  ============================  ===========

The partitions stand at (0.576, 0.576) and (0.576, 141.504) on the west and,
mirrored about the y axis, at the same heights on the east, which leaves
channels of 11.868 um and a column of 49.608 um. The column holds the two table
SRAMs at its north end, in its middle, with a strip of rows on each side. A
table against a partition would cover a third of that partition's pin edge.

The plan's sizing, for reference: with 65,000 cells of about 0.13 um2 and 16 macros of 16.72 x 42 um
(11,236 um2 together) at 63% utilization, a partition needs
(8,450 / 0.63) + 11,236 = 24,650 um2, for example 244 x 128 um. Two partitions
stacked with a 12 um channel are 268 um high; two such stacks either side of a
top column of about 30 um give a block of about 540 x 270 um, a 2:1 rectangle.
As built, the partition's 78,121 cells take 11,448 um2 after synthesis, about
0.147 um2 each, and placement with its buffers brings them to 90,269 cells and
13,473 um2 (sign-off run of the partition in the release run), within the
outline above.

Inside a partition the 16 banks form two rows of eight along the north and
south edges, paired back to back so that each pair's pins face a channel that
holds the read registers. Lanes, windows and the fit fill the central band; the
writer, result FIFO and ring segment sit at the pin edge facing the column. The
east pair of partitions is mirrored about the y axis so that every partition's
pins face the column. Pixel pins sit on the west edge at the mouth of the west
channel, detector and shift pins on the east edge at the east channel, and
clock, ring and scan pins on the south edge under the column.

The clock enters at the foot of the column. Insertion is at most 650 ps from
the block pin to every flip-flop and SRAM clock pin, planned as 250 ps above
the partitions and 350 ps inside. Skew is at most 60 ps within a partition and
120 ps across the block, measured flat. ``ring_clk`` (5 ns) is asynchronous to
``clk``. In the shift mode both clocks run at 10 ns with ``scan_en`` high.
Partitions route to M6 with their grid on M1 to M6 and supply pins on M6, and
their signal pins are on M4. The top routes to M7 and carries power on M8 and
M9, whose straps are the block's supply pins.

Power grid and bumps
--------------------

The block takes both rails from the chip's bumps, which land on its M9
straps. Each rail has a bump every 50 um in x and y. The bumps stand in rows
25 um apart, VDD and VSS taking turns, and the array is centred on the die:
columns at x = 21.134 + 50 i um (i = 0 to 10) and rows at y = 10.570 + 25 j um
(j = 0 to 10), VDD on even j. Each pad is 16 um square, and the drop analysis
feeds a rail at each of its M9 straps under a pad (within 8 um of the pad's
centre line), 198 points on VDD and 165 on VSS.

=====  ==============================  ========  =========  ==========  ==========
layer  grid                            width um  pitch um   VSS offset  direction
                                                 (pair)     um
=====  ==============================  ========  =========  ==========  ==========
M1/M2  cell rails, both levels         0.018     row                    along rows
M5     straps, both levels             0.12      2.16       1.08        vertical
M6     straps and partition pins       0.288     4.32       1.44        horizontal
M7     top straps                      0.544     10.8       2.7         vertical
M8     top straps                      1.6       5.4        2.7         horizontal
M9     top straps, the block's pins    1.6       5.4        2.7         vertical
=====  ==============================  ========  =========  ==========  ==========

Offsets count from the core's corner, and VDD lies half a pitch beyond VSS,
so M8 and M9 keep 1.1 um between the rails where the LEF asks 1.0 um beside
wide metal.

The drop limit is 3% per rail at 3 mW per SRAM, shared 2% to the top (from
the bumps to the partitions' M6 pins and the top's own cells) and 1% inside a
partition, whose own analysis starts at its pins. At the typical corner the
block draws 616 mW, 4.2 W/mm2, so each rail carries about 0.88 A over 0.147
mm2. VSS has 55 bumps to VDD's 66, about 16 mA a bump against 13, and it
governs. Its weakest points are on the north and south edges between bump
columns, 35.6 um in from the edge and about 44 um from the nearest VSS bump.
The drop along a partition's M6 pins between the top's landings belongs to the
top's share, since the partition's analysis takes its pins as ideal. The top's
check uses the kit's sheet resistances from its extraction rules (M6 0.380, M7
0.400, M8 0.338 and M9 0.356 ohm per square) and cut resistances from its
layer settings (V6 and V7 8.2 ohm, V8 6.3 ohm). The run record "IR drop at
the top" gives the figures for both rails, and those of the first grid at
10.8 um pitch with a checkerboard of bumps, which missed the top's share.

Partition budget
----------------

Every partition port is registered next to its pin inside the partition, and
every ``clk`` net between the top and a partition starts or ends at a register
in the column. A partition output leaves its pin by 250 ps after the
partition's mean clock arrival, and an input may arrive up to 400 ps after it.
The top's route between a column register and a partition pin then has 300 ps
each way, leaving about 95 ps for setup, uncertainty and OCV at the slow corner.

The ring is the exception. The top's ring registers in the column drive stripe
0's ``ring_sdi`` and every partition's ``ring_shift`` and ``ring_update``, and
sample stripe 3's ``ring_sdo``, but each other partition's ``ring_sdo`` drives
the next partition's ``ring_sdi`` directly. So a ring input may arrive 2.2 ns
after the partition's mean ``ring_clk`` arrival, and ``ring_sdo`` must leave
between 0.1 and 1.0 ns after it. On a direct hop the top's wire and the
difference between the two partitions' clock arrivals then share 1.2 ns for
setup, and the receiving partition's clock may arrive at most 0.1 ns after
the sending one's for hold. Flat timing checks every hop.

Speed grade 1500
================

Release 1.2 is a faster bin of the block: the metal build's function (the
arbitration change and the symmetric clip) with ``clk`` at 1.5 GHz, in the
footprint of release 1.1 so that the chip can drop it in. The levels are
``drv_stripe-1500`` and ``drv_top-1500``. Everything above holds for the grade
except what this section states.

Targets
-------

================================  ==============================================
item                              grade
================================  ==============================================
main clock                        1.5 GHz (0.6666 ns, 666.6 ps in the SDC)
ring clock, scan shift            200 MHz asynchronous, 100 MHz
uncertainty                       25 ps setup, 10 ps hold
corners                           SS 0.63 V 100 C with 5% OCV, hold also at FF
pixel and detector inputs         300 ps after the block's clock
outputs                           330 ps
ring ports                        2.2 ns against ``ring_clk``
clock insertion, skew             650 ps at most; 60 ps in a partition, 120 ps
                                  across the block
SLVT share                        at most 35% of cells at each level
routing                           partitions to M6, the top to M7, M8 and M9
                                  carry power
static IR drop                    3% per rail, 1% in a partition and 2% above,
                                  at 3.34 mW per SRAM
shift round trip                  at most 40 cycles
throughput                        at least 980 permille of min(8, 4 LANES),
                                  LANES = 1
outline                           31,718 um2 per partition, 147,031 um2 block
utilization at start              63%, as for the other builds
================================  ==============================================

The port budgets stay in picoseconds, because the swath buffer controller and
the detector do not get faster with the block. The SRAM power is the 3 mW
estimate scaled with the access rate, one access a cycle, from 1.35 to 1.5 GHz
and rounded up.

Footprint
---------

The die, every signal pin's shape and the supply pins are read from the spare
base's routed layouts, so the grade's ports, pins and outline equal those of
release 1.1, and the sign-off ``frozen`` check compares them. The banks, the
tables, the partitions' places, the 12 um channels and the supply grid come
from the same scripts as in 1.1 and land in the same places. Both levels carry
spare islands of the 1.1 mix on the 20 um pitch, so the grade can take a
metal-only fix as release 1.1 did.

Changes for the clock
---------------------

At the top, the weighted sums of the shift solver are added in two stages
instead of one (stripes 0 to 2 and the rest, then the two parts), and the
numerator's magnitude gets a register before the dividers load it, and the
weight sum is split in two like the products. The two stages add two cycles
to the solver.

The packer's output buffer keeps two entries, taken in turn, and a head
register picks the entry that drives ``det_valid`` and ``det_data``. An
entry's data loads whenever it is the tail and empty, so ``det_ready``, which
arrives 300 ps into the cycle, reaches only the two full flags, the head
pointer and the input's ready register. In the 1.1 skid buffer it reached the
enables of all 128 output bits, which lie along the east channel, and missed
by 102 ps at 666.6 ps. The head is kept in eight more registers, each of which
selects 16 bits of ``det_data``, so that no select net spans the whole
channel. The detector sees the same beats in the same order, with the same
stalls.

The shift outputs are registered once more after the solver, so
``shift_valid`` rises one cycle later than in release 1.1. The values and the
order of the shifts are unchanged, and the partitions' own copy of each shift
(``solve_shift_valid``) keeps its timing, so the round trip does not change.

The chip counts the port budgets from the block's mean clock arrival, where
the partitions' registers weigh most, while the top's own view counts from
the mean of the top's registers. Flat timing reads the outputs worse than
that view, and the inputs too where the partitions' clocks come later than
the top's, so the top's constraints keep 30 ps in hand on the detector and
shift outputs (360 ps of output delay) and 20 ps on the pixel inputs (320
ps of input delay). Flat timing across both levels checks the plain 330 ps
and 300 ps from the block's mean.

In the partition, the registers behind the input pins are kept in the 12 um
strip at the pin edge with the output registers, as the releases before
meant to do, so their wires to the pins are short.

The partition's RTL is the metal build's. The readies still rise as "Stream
join" states, and ``fit_start`` still follows the last accumulator update by one
cycle, so the bench and its round-trip monitor see the grade as they see
release 1.1.

==============================================================  ======
step                                                             cycles
==============================================================  ======
last accumulator update to the fit's start                       1
peak fit: lane sum, covariances, peak, acceptance, divide        13
partition output register, top column register                   2
shift solver: input register, products, two sums, magnitude,     18
divide, output
top column register, partition input register                    2
total, against 40                                                36
==============================================================  ======

On the workload the grade's round trip measures 33 cycles on every row
(``make grade-round-trip``), two more than release 1.1.

Partition budget at 1.5 GHz
---------------------------

The top's routes between a column register and a partition pin do not shrink
with the period, so the partition keeps its budgets in picoseconds. An output
leaves its pin by 250 ps after the partition's mean clock arrival, which is an
output delay of 416.6 ps, and an input may arrive 400 ps after it. The top's
route then has 300 ps from a partition output to a column register, which
leaves 116.6 ps of the 666.6 ps cycle for setup, the 25 ps of uncertainty and
OCV, and a column register's output has 400 ps to reach a partition pin. Flat timing checks both
sides across the two levels.
