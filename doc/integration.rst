=========================================
Die registration voter: integration notes
=========================================

The die registration voter, ``drv_top``, aligns each test die of the swath with
its three neighbours and streams the voted reference and the clipped test
difference to the defect detector. It runs at 1.35 GHz (``clk``, 740.7 ps) on
ASAP7 and holds four instances of one hardened partition, ``drv_stripe``, and
66 SRAMs of 256 x 64 bits. The chip takes it as a hard macro. This note gives
what you need to place, connect, time and power it without reading our flow.
The behaviour behind the ports is in the specification and the interface.

Release 1.0 has two builds with the same outline, pins, top layout and bump
pattern. The frozen build is the RTL at its freeze. The changed build adds
the arbitration change (a vote floor for each partition), built as an ECO on
the frozen partition, so all four instances take it. The views of both are
made by ``make handoff`` into ``build/handoff/frozen`` and
``build/handoff/eco``: GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF and
an SDC for each mode, for ``drv_top`` and ``drv_stripe``. Release 1.1 adds
two builds in the same outline and pins, with spare cells for later fixes in
metal (section "Release 1.1 builds" below).

The block is not signed off yet. The last section lists what is open.

Every figure below names the run or report it comes from. Sign-off figures
of release 1.0 come from its release run (run record "Releases", section
"Release 1.0 after the repair of its misses"), one ``make signoff`` of both
builds from a clean checkout of commit ``cf7caa5``. Figures of the release
1.1 builds come from their release run, of commit ``4673430`` (same record,
section "Release 1.1 with the ring repair").

Outline and orientation
=======================

The die is 542.268 x 271.140 um (147,031 um2) with its origin at (0, 0), and
the core is 541.080 x 269.730 um at (0.594, 0.810). The partitions stand at
(0.576, 0.576) and (0.576, 141.504) on the west, and mirrored about the y axis
(FN) at (295.938, 0.576) and (295.938, 141.504) on the east. That leaves
channels of 11.868 um between the stacked pairs and a column of 49.608 um
down the middle, which holds the top's own logic and, at its north end, the
two position-table SRAMs. All of this is from the routed top
(``build/drv_top/final.def``).

The block is drawn in R0, and the pin sides, bump pattern and drop figures
below hold for that orientation. The pins follow the kit's layer directions
(M4, M6 and M8 horizontal, M5, M7 and M9 vertical), so any orientation that
keeps the rows horizontal keeps every pin on a layer of its edge. A turn by
90 degrees does not, so the block must not be turned.

Layout pictures
===============

The pictures are drawn from the final DEFs by ``scripts/layout_picture.py``
(``make layout-pictures``). In the top, the four partitions are outlined and
lightly tinted, and the column and the channels hold the top's own cells,
shaded by unit. The stream join runs along the west channel from the pixel
pins, the packer fills the east channel out to the detector pins, and the
shift solver takes the middle of the column, with the two table SRAMs at its
north end. The split's registers sit against the partitions' pin edges, and
each wire that reaches a partition is drawn in that partition's colour. The
M8 and M9 straps show as a faint grid over the whole block.

.. image:: images/drv_top_layout.png
   :alt: routed top level with its units, wires, straps and pins

In the partition the 16 SRAMs stand in two rows of eight along the north and
south edges, labelled by die and bank (T.0 is bank 0 of the test die, R1.2
bank 2 of reference 1). The bank registers sit in the channels beside the
SRAM pairs, the read windows and crossbar fill the central band, the
correlator takes the west end and the peak fit the upper middle. The
resampler sits by the south-east SRAMs, and the result FIFO, ring segment and
port registers line the east edge, where every pin is. Synthesis flattened
the logic, so only 16,661 of the 91,060 cells (mostly registers) carry their
unit in their names; the picture gives every other cell the unit that most
of its neighbours on its nets belong to.

.. image:: images/drv_stripe_layout.png
   :alt: routed partition with its banks and its cells shaded by unit

The changed partition is drawn the same way, with its 453 added cells in red
and the places of the 67 removed cells as black squares. The new cells
gather between banks R2.2 and R2.3 at the south edge, where the vote sits,
and along the east edge through the patch control and the ring segment,
where the floor registers are.

.. image:: images/drv_stripe_eco_layout.png
   :alt: changed partition with its new cells marked

Pins
====

There are 488 signal pins and the two supply nets. The pixel streams enter on
the west edge, the detector and shift streams leave on the east edge, both at
the mouth of the channel between the stacked partitions, and clocks, resets,
ring and scan sit on the south edge under the column. The north edge has no
pins. Counted from ``build/drv_top/final.def``:

=====  ======  ======  ======  ======  =====
edge   M4      M5      M6      M7      total
=====  ======  ======  ======  ======  =====
west   151             113             264
east   105             74              179
south          26              19      45
north                                  0
=====  ======  ======  ======  ======  =====

By bus, with the span of the pins along their edge (y on the west and east
edges, x on the south edge):

========================  ===  ====  =====  =====================  ===================
pins                      dir  bits  edge   layers                 span (um)
========================  ===  ====  =====  =====================  ===================
``pix_test_data``         in   64    west   36 on M4, 28 on M6     135.612 to 140.944
``pix_ref0_data``         in   64    west   41 on M4, 23 on M6     130.380 to 137.676
``pix_ref1_data``         in   64    west   34 on M4, 30 on M6     130.832 to 138.384
``pix_ref2_data``         in   64    west   35 on M4, 29 on M6     131.344 to 140.220
``pix_*_valid``           in   4     west   1 on M4, 3 on M6       139.280 to 141.008
``pix_*_ready``           out  4     west   M4                     139.308 to 140.988
``det_data``              out  128   east   81 on M4, 47 on M6     130.044 to 141.228
``det_valid``             out  1     east   M6                     135.568
``det_ready``             in   1     east   M4                     135.612
``shift_data``            out  48    east   22 on M4, 26 on M6     130.524 to 140.412
``shift_valid``           out  1     east   M4                     135.756
``clk``                   in   1     south  M5                     288.060
``ring_clk``              in   1     south  M7                     277.264
``rst_n``                 in   1     south  M5                     267.996
``ring_rst_n``            in   1     south  M5                     270.108
``ring_sdi``              in   1     south  M5                     269.004
``ring_shift``            in   1     south  M5                     269.100
``ring_update``           in   1     south  M7                     267.664
``ring_sdo``              out  1     south  M7                     288.016
``scan_en``               in   1     south  M7                     271.120
``scan_in``               in   18    south  11 on M5, 7 on M7      246.348 to 295.932
``scan_out``              out  18    south  10 on M5, 8 on M7      246.544 to 295.696
========================  ===  ====  =====  =====================  ===================

The bits of a bus alternate between the two layers of their edge as the pin
placer found room, so take each bit's layer from the LEF. The pin shapes sit
at the die edge and measure 0.084 x 0.024 um on M4 and 0.069 x 0.032 um on M6,
and the same turned on M5 and M7. The 264 west pins share 10.6 um of the
edge, so the chip's route to them needs both layers.

The supply pins are the M9 straps. Each rail has 100 straps, 1.6 um wide, at a
5.4 um pitch, from y = 0.801 to 270.549 um. VDD straps are centred at
x = 5.994 + 5.4 i and VSS straps at x = 3.294 + 5.4 i (i = 0 to 99), as the
routed top's DEF gives them.

Clocks
======

``clk`` (740.7 ps) and ``ring_clk`` (5 ns) are asynchronous to each other. In
the shift mode both run at 10 ns with ``scan_en`` high. Each enters at its
south pin and is spread by the block's own trees, built to at most 650 ps of
insertion, 60 ps of skew inside a partition and 120 ps across the block
(specification, "Size, floorplan and clocking"). Outside reset either clock
may stop; a ring transfer in flight completes once both run again.

The table gives the insertion delay from the block pin to every flip-flop and
SRAM clock pin (72,796 sinks of ``clk``, the 66 SRAMs among them, and 632 of
``ring_clk``). The figures are the late latencies of the flat timing run across
both levels (``make flat-timing``, functional mode), with the 5% late derate
of the SDC, in the release run of commit ``cf7caa5``.

============  ======  ============  =========  ===========  ==============
clock         corner  least (ps)    most (ps)  skew, block  skew, one
                                               (ps)         partition (ps)
============  ======  ============  =========  ===========  ==============
``clk``       SS      400.1         443.6      43.5         20.7
``clk``       TT      303.1         331.8      28.7         21.2
``clk``       FF      248.8         278.1      29.3         22.0
``ring_clk``  SS      238.9         258.3      19.4         1.4
``ring_clk``  TT      181.8         193.1      11.3         1.7
``ring_clk``  FF      150.3         157.4      7.1          1.8
============  ======  ============  =========  ===========  ==============

The partitions' ``clk`` sinks come earlier than the top's (400.1 to 428.2 ps
against 423.6 to 443.6 ps at SS). For hold the early arrivals matter, and the
flat run's reports list every sink (``build/flat/*/clock_sinks.txt``).

In the changed build, with its new registers on the scan chains, the flat
run (``make eco-flat-timing``, reports in ``build/eco/flat/``) gave ``clk``
400.0 to 443.6 ps at SS, 303.5 to 332.2 ps at TT and 249.2 to 278.1 ps at
FF, with 43.6, 28.7 and 28.9 ps of skew across the block.

The constraints assume that a BUFx4_ASAP7_75t_R drives each clock pin.

Port budgets
============

Port budgets count from the mean clock arrival at the block's registers, not
from the edge at the clock pin. At SS that arrival is about 409 ps after the
edge at the ``clk`` pin, at TT 308 ps and at FF 251 ps (mean over the top's
own registers, sign-off run of ``drv_top`` in the release run of
``9a162d8``). So an input budget of 300 ps asks for data at the pin by about
709 ps after the ``clk`` edge at SS. Every
minimum delay is 0. The budgets are those of the locked limits of the top and
of ``flow/drv_top.func.sdc``, and both sign-off runs of the top hold them.

.. list-table::
   :header-rows: 1
   :widths: 40 16 20 24

   * - ports
     - clock
     - input arrives by
     - chip's share of an output
   * - ``pix_*_valid``, ``pix_*_data``
     - ``clk``
     - 300 ps
     -
   * - ``pix_*_ready``
     - ``clk``
     -
     - 330 ps
   * - ``det_ready``
     - ``clk``
     - 300 ps
     -
   * - ``det_valid``, ``det_data``, ``shift_valid``, ``shift_data``
     - ``clk``
     -
     - 330 ps
   * - ``ring_sdi``, ``ring_shift``, ``ring_update``
     - ``ring_clk``
     - 2.2 ns
     -
   * - ``ring_sdo``
     - ``ring_clk``
     -
     - 2.2 ns
   * - ``scan_in``, ``scan_out``
     - that of the chain
     - 30% of the period
     - 30% of the period
   * - ``scan_en``
     - ``clk``
     - 222 ps
     -
   * - every port, shift mode
     - both, 10 ns
     - 3 ns
     - 3 ns

An output's share is its output delay, so the block drives a ``clk`` output
valid by 410.7 ps after the mean arrival and leaves 330 ps to the chip. The
budgets assume a BUFx2_ASAP7_75t_R driving every input and 4 fF on every
output. The resets have no budget. They are asynchronous, bounded only to
740.7 ps from the pin to the first synchronizer stages inside, and have no
hold check.

The partitions' budgets follow from the top's column registers, since every
partition port is registered next to its pin and every ``clk`` net between the
top and a partition starts or ends at a register in the column. Partition to
partition, ``ring_sdo`` drives the next ``ring_sdi`` without a register
between, so ``ring_sdo`` has a budget of its own that composes with the ring
inputs' (specification, "Partition budget"). They are set in
``flow/drv_stripe.func.sdc`` and count from the partition's own mean clock
arrival:

.. list-table::
   :header-rows: 1
   :widths: 50 16 34

   * - partition ports
     - clock
     - budget
   * - ``wr_valid``, ``wr_data``, ``wr_apron_*``, ``line_go``, ``solve_*``,
       ``res_ready``
     - ``clk``
     - arrive by 400 ps
   * - ``wr_ready``, ``peak_*``, ``res_valid``, ``res_data``
     - ``clk``
     - leave by 250 ps (output delay 490.7 ps)
   * - ``ring_sdi``, ``ring_shift``, ``ring_update``
     - ``ring_clk``
     - arrive by 2.2 ns
   * - ``ring_sdo``
     - ``ring_clk``
     - leave between 0.1 and 1.0 ns, in both modes (output delay 4.0 ns,
       9.0 ns in shift mode, and -0.1 ns for hold)
   * - ``scan_in``, ``scan_out``, ``scan_en``
     - that of the chain
     - 30% of the period
   * - every other port, shift mode
     - both, 10 ns
     - 3 ns

The top's route between a column register and a partition pin then has 300 ps
each way, and a direct ring hop has 1.2 ns. These budgets stay inside the block, and the chip meets them only
through the partition's own timing views.

Resets
======

Both resets are asynchronous and active low at their pins, and each is
synchronized into both clock domains inside the block and again inside each
partition. Inside, every reset is synchronous, so both clocks must run while a
reset is asserted.

==================  =========  ========================================================
pin                 minimum    effect
==================  =========  ========================================================
``rst_n``           50 ns      every ``clk``-domain register to its reset value, the
                               configuration to its defaults and both position tables
                               marked not complete; ``pix_*_ready`` and ``det_valid``
                               low. The SRAM contents are kept but not used.
``ring_rst_n``      50 ns      every ``ring_clk``-domain register to its reset value; a
                               pending ring update is cancelled. Traffic goes on.
==================  =========  ========================================================

The 50 ns (67 ``clk`` cycles, 10 ``ring_clk`` cycles) cover the synchronizer in
the slower domain, the synchronous clearing of every pipeline and a full pass
of the ring's handshake (specification, "Resets"). The ``pix_*_ready`` outputs
stay low for 8 ``clk`` cycles after the reset ends.

Configuration ring
==================

The ring is one shift register on ``ring_clk``. From ``ring_sdi`` it runs
through the top segment (102 bits) and the segments of stripes 0, 1, 2 and 3
(97 bits each) to ``ring_sdo``, 490 bits in all. On each ``ring_clk`` edge with
``ring_shift`` high every bit moves one place toward ``ring_sdo``. Bit 0 of a
segment is the one nearest ``ring_sdo``, so the first bit shifted in lands in
bit 0 of stripe 3:

===================  ===========  ======================================
shift order          segment      bits
===================  ===========  ======================================
0 to 96              stripe 3     0 to 96
97 to 193            stripe 2     0 to 96
194 to 290           stripe 1     0 to 96
291 to 387           stripe 0     0 to 96
388 to 489           top          0 to 101
===================  ===========  ======================================

The top registers ``ring_sdi``, ``ring_shift`` and ``ring_update`` at its pins
and ``ring_sdo`` leaves from a register, so the host sees one ``ring_clk``
cycle of latency at each end.

To program the block, shift the 490 bits with ``ring_shift`` high, then pulse
``ring_update`` for one ``ring_clk`` cycle with ``ring_shift`` low. Every
segment then copies its configuration fields and hands them to the ``clk``
domain through a toggle handshake, and they act from the next ``clk`` cycle.
An update that arrives while the previous one is still pending is refused and
sets the segment's ``update_refused`` flag. To read the status back, send an
update and shift the ring out at least 8 ``ring_clk`` cycles later, with
``ring_shift`` low until then. The next image may follow an update in any
cycle, and then that update's status is not loaded (specification,
"Transfer"). Note that
an update transfers every configuration field of every segment. The top
segment's ``table_write`` and ``table_complete`` act once per transfer, so keep
them at 0 unless a table write or mark is meant, and send ``swath_rows`` and
``prior_weight`` with their current values. With the top segment's ``scope``
bit (bit 0) set, an update reaches the top segment only, so a table write
needs just 102 shifts. The field tables are in the interface, "Configuration
ring".

Each stripe segment holds a 24-bit ``floor`` field in bits 23:0, with the
heights of the last row fitted in bits 47:24, 71:48 and 95:72 (one per
reference). In the frozen build the floor is shifted but has no function. In
the changed build it is the partition's vote floor F. A reference whose peak
height is below F is left out of that row's vote, which then takes the mean of
the other two or the one strong reference, and stays the median when all
three are weak (specification, "Vote with a floor (arbitration change)"). Each partition has
its own floor. F resets to 0, which gives exactly the frozen build's output.
A new floor applies from the first row fitted after its transfer, and rows
already fitted keep their flags. For example, to give stripe 1 a floor of
4,000, shift 4,000 into stream positions 194 to 217 (bit 0 first), with every
other field at the value it should keep and ``scope`` at 0, and send an
update. The heights read back through the ring help to choose a floor.

Scan
====

The frozen build has 18 chains, each with its own ``scan_in`` and
``scan_out`` pin. One ``scan_en`` pin drives all of them. It must be held low
in functional mode, which the constraints assume, and in the shift mode both
clocks run at 10 ns with ``scan_en`` high. The ring-domain chains shift on
``ring_clk``. The lengths come from the routed netlists of both levels
(``scripts/scan_chains.py drv_top build/drv_top/final.v
build/drv_stripe/final.v``):

=======  ===========  ============  ==========  ======================
chain    owner        clock         flip-flops  ``scan_out`` gives
=======  ===========  ============  ==========  ======================
0        top          ``clk``       6,830       the bit shifted in
1        top          ``ring_clk``  199         its complement
2 + 4S   partition S  ``clk``       5,491       its complement
3 + 4S   partition S  ``clk``       5,492       the bit shifted in
4 + 4S   partition S  ``clk``       5,492       the bit shifted in
5 + 4S   partition S  ``ring_clk``  107         its complement
=======  ===========  ============  ==========  ======================

S runs from 0 to 3, so chains 2 to 17 belong to the partitions. The longest
chain needs 6,830 shift cycles, 68.3 us at 100 MHz. All 73,357 flip-flops of
the frozen build are on a chain, the stages of the reset synchronizers and of
the ring's two-flop synchronizers among them. The layout stitches them like
any other flop, and only keeps a chain from ending on a synchronizer's first
stage. Because
every reset inside the block is synchronous, a shift with ``scan_en`` high
moves the chains whatever the synchronizers hold, but a capture cycle can
reset a domain from the values shifted into its synchronizer. Test patterns
must set those stages as they mean the domain's reset to be.

The changed build has the same 18 chains and pins. Its layout ECO builds the
66 registers that the change adds in each partition as scan flops and
stitches each into a chain of its own clock, next to its neighbours, so
every flip-flop is on a chain there too. Each partition's chains then hold
5,521, 5,503 and 5,493 ``clk`` flip-flops and 131 ``ring_clk`` flip-flops
(chains 2 + 4S to 5 + 4S), as the ECO stage's chain report gives them
(run record "Arbitration change, ECO on the partition", section "The new
registers on the scan chains"). The top's chains are unchanged, so the
longest is still 6,830.

Power
=====

The block takes both rails from the chip's bumps, which land on its M9
straps. Each rail has a bump every 50 um in x and y. The bumps stand in rows
25 um apart, VDD and VSS taking turns, at x = 21.134 + 50 i um (i = 0 to 10)
and y = 10.570 + 25 j um (j = 0 to 10), VDD on even j. That is 66 VDD bumps in
6 rows and 55 VSS bumps in 5 rows, each pad 16 um square (specification,
"Power grid and bumps", and ``flow/top/pdn.tcl``). Under each pad the rail
lands on three of its M9 straps, 198 feed points on VDD and 165 on VSS
(``build/drv_top/power_sources.toml``). The chip must place its bumps on this
pattern, because every drop figure below assumes it.

============  ================================  ======  =========  ==============================
layer         grid                              width   pitch of   straps in the routed top
                                                (um)    a pair     (``build/drv_top/final.def``)
                                                        (um)
============  ================================  ======  =========  ==============================
M9            vertical, the block's pins        1.6     5.4        100 VDD, 100 VSS, full height
M8            horizontal, top                   1.6     5.4        49 VDD, 50 VSS, full width
M7            vertical, top                     0.544   10.8       50 VDD, 50 VSS
M6 and below  both levels' own grids
============  ================================  ======  =========  ==============================

The M8 and M9 straps of the two rails keep 1.1 um between them. The partitions
take their supply on M6 pins that the top's M7 straps meet (``flow/top/pdn.tcl``
and ``flow/stripe/pdn.tcl``).

The block draws 616.3 mW at TT on the workload, about 880 mA on each rail at
0.7 V (sign-off run of ``drv_top`` in the release run of ``cf7caa5``, each
partition at its own run's 146.2 mW). The changed build draws 617.4 mW.
These are averages over the workload, from an activity run without cell
delays. No figure at SS
or FF and no peak current were measured.

The drop limit is 3% per rail, shared 1% inside a partition (from its M6
supply pins) and 2% above it (from the bumps to the partitions' pins and the
top's own cells):

==============================  =====  =====  =====  ======================================
share                           limit  VDD    VSS    check
==============================  =====  =====  =====  ======================================
inside a partition              1%     0.27%  0.38%  sign-off IR check of ``drv_stripe``
bumps to partition pins         2%     0.97%  1.22%  ``make grid-drop``
both                            3%     1.35%  1.60%  ``make grid-drop``
inside a partition, changed     1%     0.30%  0.40%  sign-off IR check of ``drv_stripe-eco``
bumps to pins, changed          2%     0.97%  1.22%  ``make eco-grid-drop``
both, changed                   3%     1.37%  1.62%  ``make eco-grid-drop``
==============================  =====  =====  =====  ======================================

In the release run the worst VSS point of the top lies at the north edge of
the column, (296.5, 264.4), at 8.54 mV, with 880.5 mA drawn on each rail.
``make grid-drop`` solves each rail's M6 to M9 grid from the routed top as a
resistor network with the kit's sheet and via resistances, feeds each
partition along its M6 pins and holds the bump feed points at the supply. It
leaves out the drop below M6 of the top's own cells (run record "IR drop at
the top"). The sign-off command's own IR check of the top reads 5.9%
on VDD and 5.7% on VSS, because it takes each partition's whole current in at
one M1 node at its centre. That item stays open as a fault of the command.

Routing layers
==============

Signals of the partitions stay on M1 to M6 and those of the top on M1 to M7,
which the sign-off routing check holds at both levels. M8 and M9 carry the
block's grid over its whole outline. Between the straps of the two rails the
gap is 1.1 um, and the kit's technology LEF asks for 1.0 um beside metal of
1.0 um width or more over a parallel run of 1.8 um, so no signal wire can run
along them. No
layer is left for the chip to route across the block. The chip reaches the
pins at the die edge, on M4 and M6 from the west and east and on M5 and M7
from the south, and its bumps land on the M9 straps.

Release 1.1 builds
==================

Release 1.1 has two more builds, both with the outline, the signal pins
(each pin's layer and shape), the ports, the bank and table placement, the
supply grid and the bump pattern of release 1.0, so the chip sees the same
footprint. The sign-off command's ``frozen`` check compares the ports, pins
and outline of each level with the 1.0 routed database and finds no change.
``make handoff-1.1`` writes the views of both, named as above, into
``build/handoff/spare`` and ``build/handoff/metal``.

The spare base is the arbitration change laid out again from synthesis, with
islands of spare gates at both levels (run record "Spare base of release
1.1"). Its behaviour at the ports is the changed build's. Its clock tree is
not the 1.0 tree: one buffer stands ahead of each partition's clock pin at
the top, so that the partitions' registers, and with them the mean arrival
that the port budgets count from, move later. The insertion figures of the
spare base, from its flat timing run in the release 1.1 run (``make
spare-flat-timing``, functional mode, late latencies with the 5% derate),
take the place of the table in "Clocks" for this build:

============  ======  ============  =========  ===========  ==============
clock         corner  least (ps)    most (ps)  skew, block  skew, one
                                               (ps)         partition (ps)
============  ======  ============  =========  ===========  ==============
``clk``       SS      461.6         493.4      31.7         26.9
``clk``       TT      348.2         375.7      27.5         22.6
``clk``       FF      282.8         308.9      26.2         20.2
``ring_clk``  SS      217.5         231.3      13.8         1.7
``ring_clk``  TT      167.5         170.9      3.4          1.7
``ring_clk``  FF      135.5         142.1      6.6          1.7
============  ======  ============  =========  ===========  ==============

The latest sink is about 50 ps later than in release 1.0 and still within
the 650 ps cap. The chip's tree must take the later arrival into account
when it balances the block against its neighbours.

The metal build is the spare base with the symmetric clip: the test
difference in every detector slot lies between -127 and +127, and -128 never
leaves the block (interface, "Top ports"). The change is made in the
partition's metal and vias alone (M1 to M6, V1 to V5) with seven spare gates,
so every other layer of its GDS, and the whole top database, are the spare
base's. Its views differ from the spare base's only in the partition's GDS,
netlist, parasitics and timing models, and in the top's GDS.

Speed grade 1500
================

Release 1.2 is a faster bin of the metal build: ``clk`` at 1.5 GHz
(666.6 ps), the same function at the ports, the same footprint (outline,
ports and every pin's shape, checked by the sign-off command's ``frozen``
check against the spare base at the top), the same bank and table placement,
channels, grid and bump pattern, and spare islands at both levels. It is not
signed off (README, "Release 1.2"): the top is open on the two rows of every
top, and the partition's utilization at start misses 63%.

Port budgets at the block's pins stay in picoseconds: 300 ps of input delay
on the pixel streams and ``det_ready``, 330 ps of output delay on the
detector and shift outputs, 2.2 ns on the ring ports against ``ring_clk``,
and 30% of the period on scan ports in functional mode. Inside, a partition
output leaves its pin by 250 ps after the partition's mean clock arrival (an
output delay of 416.6 ps at 666.6 ps) and an input may arrive 400 ps after
it, as at 1.35 GHz. Against the top's own mean arrival, the top's
constraints give the detector and shift outputs 360 ps of output delay and
the pixel inputs 320 ps of input delay, 30 ps and 20 ps in hand, so that the
layout leaves room for flat timing, which counts the plain 330 ps and 300 ps
from the block's mean. The detector stream sees one change of timing, not of
behaviour. ``det_valid`` and ``det_data`` now come through a select behind
the registers, driven by eight copies of the buffer's head register, which
takes part of the time that the output budget leaves. The shift outputs come
one cycle later than in release 1.1, with the same values in the same order.

The insertion figures from the grade's flat timing run in its release run
(``make grade-flat-timing``, functional mode, late latencies with the 5%
derate), on the build of commit ``b0fe4c6``:

============  ======  ============  =========  ===========  ==============
clock         corner  least (ps)    most (ps)  skew, block  skew, one
                                               (ps)         partition (ps)
============  ======  ============  =========  ===========  ==============
``clk``       SS      453.3         490.1      36.8         30.6
``clk``       TT      341.9         371.6      29.6         22.7
``clk``       FF      276.6         305.7      29.1         21.2
``ring_clk``  SS      207.0         219.6      12.6         1.1
``ring_clk``  TT      160.7         167.0      6.3          1.3
``ring_clk``  FF      131.4         139.1      7.7          1.6
============  ======  ============  =========  ===========  ==============

The latest sink is about 3 ps earlier than in the spare base. The release
run's whole sign-off runs gave 162.8 mW for each partition at 3.34 mW per
SRAM (146.2 mW in release 1.1) and an IR drop of 0.31% inside it, and 687.9
mW for the block. The top's grid drop (``make grade-grid-drop``) reads
1.077% on VDD and 1.354% on VSS, 1.662% with the partition's share. Its views
are written by ``make handoff-1.2`` into ``build/handoff/grade``, with the
names above.

Estimates
=========

The SRAM has a typical view only, so these figures are estimates:

- Every timing path into or out of an SRAM, at every corner. The SDC derates
  the SRAM's cells by 10% where other cells take 5%.
- The arrival at the SRAM clock pins in the insertion table, which takes the
  typical pin load at SS and FF too.
- The SRAMs' power, 108.4 mW of each partition's 146.2 mW and 13.5 mW at the
  top, 447 mW of the block's 616.3 mW in all (sign-off power of both levels
  in release 1.0's run of ``cf7caa5``).
- The current per rail and every drop figure above, which follow from that
  power.

Not signed off
==============

Every partition's sign-off passes: release 1.0's frozen and changed
partitions (run of ``cf7caa5``), release 1.1's spare and metal partitions
(run of ``4673430``) and the speed grade's (run of ``b0fe4c6``). The tops'
runs pass every check but two, so the block is open on these items, which
the sign-off's list of open items and the project overview ("Closed and
open") name:

=========================================  ========================================================
item                                       state
=========================================  ========================================================
top, mutants in control logic              13 of 20 caught against a bar of 14 (12 of 20 by the
                                           design's own bench); the 7 survivors change no output
                                           by a reading of the RTL (run record "Mutants")
top, the command's IR check                5.9% and 5.7% against 2% (6.59% and 6.39% in the
                                           speed grade), from a one-node model of each partition;
                                           ``make grid-drop`` and its counterparts stand in and
                                           pass
speed grade, utilization at start          64.9% against 63% in the fixed outline
sub-pixel accuracy on random texture       62 of 64 cases within 2/64 px, the worst 3.9/64 px in
                                           x and 6.3/64 px in y (model tests)
=========================================  ========================================================
