=======================================
Symmetric clip, a change in metal alone
=======================================

The metal build clips the test difference to -127 to +127 (specification,
"Symmetric clip (metal build)"). It is made on the routed spare base of the
partition (``runs/spares.rst``) by rewiring spare gates where they stand, so
no cell is added, removed or moved and only metal and via masks change. All
four instances of the top take the changed partition (4 of 4 changed). The
top keeps the spare base's database, and only its merged GDS is new.

The logic
=========

In the arbitration change's netlist the clipped byte is registered in
``g_lane[0].u_lane.u_median_vote.out_pixel[15:8]``, and the FIFO takes it from
there. The change forces bit 0 of the byte to 1 where the byte is 0x80. The
scan flops give QN, so with q = !b

   q0' = q0 & !(q1 & q2 & q3 & q4 & q5 & q6 & !q7)

feeds every functional load of bit 0, while the scan chain keeps the
register's own output. The RTL patch (``eco/clip_rtl.patch``) puts the same
mapping in ``drv_lane`` between the vote's register and the FIFO, so the
routed netlist can be proved equal to it register by register.

``flow/metal/clip.tcl`` finds the eight registers by name, and follows each
one's tree of buffers and inverters to the FIFO. Bit 0 is taken where its tree
first branches to more than one load (``net415``, behind a buffer), and each
other bit from the copy of the polarity the gates need that is driven
nearest to those loads, an inverter stage counting as 40 um of wire. Seven
spare gates then form the function beside the FIFO, the gate that drives the
loads taking the nearest spare first. The touched nets lose their wires and
are routed again by an incremental global and detailed route, with no repair,
since that could resize or add cells.

How we got there
================

==========================================  ================  =============
placement of the fix                        worst setup (ps)  cause
==========================================  ================  =============
before the register, beside it              -150.7            the path into
                                                              the register
                                                              has about 100
                                                              ps
after the register, beside bit 0's          -18.7             bits 1 to 4
register                                                      and 6 lie
                                                              90 um away
beside the FIFO, nearest copies of each     +21.8             (the base's
bit                                                           own worst
                                                              path)
==========================================  ================  =============

The first two tries were on an earlier spare base, whose pins the pin placer
still chose. The first put the gates ahead of the register, where the RTL
change first put the clip, and three gate levels did not fit. After the
register the path to the FIFO had over 200 ps, but the clip registers were
placed apart, so wires from the far bits to the gates beside bit 0 cost the
margin. Beside the FIFO every bit is already there.

Spares used
===========

From ``build/metal/drv_stripe/reports/metal_spares.txt``. The distance is to
the centre of the loads that the fix drives, and to the farthest pin on any
net of the gate, in um (Manhattan).

=====================  ======  ==========================  =====  ========
spare                  cell    output net                  loads  farthest
=====================  ======  ==========================  =====  ========
spare_4_nand2x1_0      NAND2   metal_clip_0_not_q12        10.0   51.2
spare_4_nand2x1_1      NAND2   metal_clip_0_not_q34        10.3   51.5
spare_4_nor2x1_0       NOR2    metal_clip_0_q1234          9.8    22.4
spare_9_aoi21x1_0      AOI21   metal_clip_0_not_q12346     31.7   71.4
spare_4_nor2x1_1       NOR2    metal_clip_0_q123456        10.1   22.7
spare_4_invx1_0        INV     metal_clip_0_b0             10.2   50.7
spare_4_aoi21x1_0      AOI21   metal_clip_0_q0             10.1   48.6
=====================  ======  ==========================  =====  ========

Six come from island 4 and one from island 9, both in the strip along the
pin edge beside the result FIFO. The farthest pins are the bits' own
registers and inverters, which the base placed up to 50 um from the FIFO.
``spare_9_aoi21x1_0`` serves as a NAND2 with its B input left tied low.

Nets and masks
==============

19 nets were rerouted: the seven new outputs, the seven copies of bits 1 to 7
that the gates read, bit 0's net, whose five loads moved to the new output,
and the four tie nets of islands 4 and 9. ``make metal-masks`` compares the base's GDS with the
changed one, layer by layer, and counts the cell and via placements and the
area of drawn shapes that differ:

=====  ==================  =======================
layer  placements differ   area of shapes (um2)
=====  ==================  =======================
M1     71                  0
V1     71                  0
M2     168                 0.72
V2     97                  0
M3     155                 0.76
V3     58                  0
M4     113                 3.56
V4     55                  0
M5     89                  3.69
V5     34                  0
M6     34                  6.44
=====  ==================  =======================

The M1 placements are the landing pads of V1 vias. The same comparison of
the 1.0 partition with the arbitration change, which added and moved cells,
fails as it should (``mask_diff: FAIL, base layers changed: well ... LVT``). No other layer differs:
no cell was added or moved, and the well, fin, gate, active, implant, local
interconnect, V0 and threshold layers are those of the base. M7 to M9 are not
used by the partition. The top's merged GDS differs in the same layers only.

Timing before and after
=======================

=======================================  ==========  ==========
flow's extraction, slow corner           spare base  metal
=======================================  ==========  ==========
worst setup (ps)                         +21.8       +21.8
worst hold, fast corner (ps)             +8.0        +8.0
worst setup from the clip registers      +287.0      +75.9
=======================================  ==========  ==========

The partition's worst paths lie elsewhere and did not move. The clip
registers' worst path now runs through the spare gates to ``u_results``.

Equivalence
===========

``make metal-equiv`` proves the routed netlist equal to the patched RTL in
the equivalence tool (verdict EQUIVALENT, exit 0). ``make metal-synth``
synthesizes the patched RTL (78,448 cells) for sign-off's own ``equiv`` check,
which compares the routed netlist with it.

Sign-off
========

In the release 1.1 run (``release.rst``) ``drv_stripe-metal`` gave SIGNOFF
PASS with 29 checks. Its ``frozen`` check compares the routed layout with the
spare base's routed DEF, keeping the base layers, the pins and the outline:

==============  ==========  ================================
item or figure  result      what it counts
==============  ==========  ================================
base_layers     0 changes   the same cells, fill included,
                            in the same places
pins            0 changes   signal pins
outline         0 changes   die and core
cells_added     0
cells_removed   0
cells_resized   0
cells_moved     0
nets_rerouted   19          the nets listed above
==============  ==========  ================================

Its setup at SS (+27.0 ps), hold at FF (+8.1 ps), power (146.0 mW) and IR
drop (0.47%) equal the spare base's. The equivalence check proved the routed
netlist equal to the patched RTL's synthesis (186 of 186 outputs and 16,648 of
16,648 registers). The mutant check ran whole at both metal levels: the
partition caught 28 of 30 mutants and 19 of 20 control mutants, the top 26 of
30 and 13 of 20, with the same control survivors as the frozen and changed
tops (``signoff/pending``). ``drv_top-metal`` gave SIGNOFF OPEN on those
control mutants and the command's IR item only, as the spare top did. The
top's flat timing with the changed partitions read +11.1 ps of setup at SS
and +8.0 ps of hold at FF (``make metal-flat-timing``).
