Trunk wire 9: the top's clock padding by tree node
==================================================

The build of a9ddf0b read 23.7 um of clock-trunk wire below M6 in 12 of
599 trunk nets at the top, against release 1.3's 8.4 um in 6 of 392, with
507 leaf padding buffers against 292 (runs/acq_valid_repair.rst). This
record reads the top's tree before padding, gives the trials made at the
tree stage, and the routed top with the change that was taken.

Figures at the tree stage are from variants of flow/cts.tcl run on the
placed top of the build of a4f796c (3_4_placed.odb), with the channel's
views of that build. The variants and the leaf listing were by-hand copies
of the flow's scripts and are not kept in the tree. The routed figures are
from the top run from its tree on with the flow's own scripts, in a copy
of that build folder, with the channel of that build (called "the routed
trial" below).

The leaves before padding
-------------------------

With the flow of a9ddf0b, the top's 204 register leaves arrive from 419.2
to 612.5 ps at SS before padding (mean 517.8 ps). The ten latest, 600 to
612 ps, are the east registers of lane 0 (``gen_lane[0].u_output``,
``u_sample_shifter``, ``u_deskew``) at x 419 to 437 um, y 33 to 55 um. All
hang on one wire repeater of the tree, ``wire8707`` at (360.4, 24.0),
which drives 13 leaves up to 77 um east of it. Next come three more of its
leaves at 584 to 593 ps, then the ADC capture leaves of the west strip at
548 to 565 ps. The lanes' east registers read 473 to 499 ps in lanes 1
and 2 and 530 ps in lane 3.

Along the path to ``clkbuf_leaf_147``, the latest, the level-3 buffer
``clkbuf_3_1_1`` takes its input 17.7 ps after its sibling branch's
(377.6 against 359.9 ps), since the net that drives it also carries the
clock of lane 0's low deskew SRAM: the SRAM's buffer hangs two tree levels
above its nearest register's leaf, and that net's driver stands at (252.3,
13.8) um, 175 um from the SRAM. The level-4 buffer then drives the repeater,
and the repeater its leaves, over 60 to 80 um of wire.

Padding, as in a9ddf0b, put one buffer ahead of every leaf more than half a
stage (12.5 ps) before the target, the latest leaf less 25 ps (586.9 ps),
in each of three rounds: 191, 179 and 137 buffers.

Trials at the tree stage
------------------------

Each trial is the tree stage in full (tree, padding, setup and hold
repair, hold trim); "SRAM n up" is the number of tree levels above its
nearest register's leaf at which each SRAM's clock buffer hangs.

=================================================  ===========  =======  ==========  ==========
trial                                              latest leaf  padding  hold cells  setup, SS
=================================================  ===========  =======  ==========  ==========
flow of a9ddf0b: per leaf, SRAM 2 up               612.5 ps     507      1,304       +78.9 ps
per leaf, SRAM 0 up (release 1.3's rule)           583.7 ps     424      1,721       +103.2 ps
per leaf, SRAM 0 up, clock repeaters centred       578.1 ps     395      1,678       +103.5 ps
per leaf, SRAM 0 up, capture leaves one level up   588.4 ps     438      1,747       +98.2 ps
per leaf, SRAM 0 up, late leaves lifted, 60 ps     594.2 ps     464      1,787       +103.5 ps
per leaf, SRAM 0 up, late leaves lifted, 75 ps     573.1 ps     369      1,661       +101.1 ps
per leaf, SRAM 2 up, late leaves lifted, 75 ps     593.0 ps     435      1,292       +92.5 ps
by tree node, SRAM 2 up (taken)                    612.5 ps     57       1,263       +82.0 ps
by tree node, SRAM 2 up, clock repeaters centred   607.0 ps     48       1,244       +94.0 ps
by tree node, SRAM 0 up                            583.7 ps     116      1,689       +103.4 ps
=================================================  ===========  =======  ==========  ==========

"Latest leaf" is the latest leaf mean when padding starts. A SRAM buffer
beside the upper driver, with the long wire on its own net, took that SRAM
to 686.4 ps and was not carried further. Hanging the SRAMs at the leaf
level takes 29 ps off lane 0's east leaves but adds about 420 hold cells,
since the padding then brings the SRAMs' clock as late as the registers
that write them; it was not taken. Lifting late leaves one level moves
them onto a longer net, which slows its other loads, and gains a few ps at
best. Centring the repeaters gains 5 ps; it was left out, so that the
change stays one rule.

The change taken (commit 006b861): in each round, the early leaves are
found as before, and one buffer goes ahead of the highest tree node all of
whose leaves are early. A node above a leaf that is not early, a
partition's clock pin, or registers left out of the mean is held. The
three rounds reach the same register mean as before (559.8 against 560.1
ps after round 3) with 11, 21 and 25 buffers.

The routed trial
----------------

==============================  ====================  ====================
figure, top                     routed trial          build of a9ddf0b
==============================  ====================  ====================
padding buffers                 57                    507
trunk nets                      149                   599
trunk wire below M6             17.2 um (9 nets)      23.7 um (12 nets)
setup at SS, sign-off           +19.5 ps              +19.9 ps
hold at FF, sign-off            +4.0 ps               +4.0 ps
cell area                       3,297.8 um2           3,407.7 um2
power, top in all               294.99 mW             298.28 mW
DRC markers (M4.W.3 only)       2,038                 1,822
top IR in sign-off (open)       3.12% VDD             3.12% VDD
placed cells (make account)     21,462                21,984
clock buffers                   368                   818
hold cells                      1,399                 1,472
clock tree power                4.47 mW               7.77 mW
port skew                       28.7 ps               34.7 ps
clk_dsp arrival at SS           455.5 ps              454.0 ps
==============================  ====================  ====================

The sign-off figures are from ``signoff run --record`` of the top on the
routed trial, which gave SIGNOFF OPEN on the two tool rows (IR at
u_channel3's pin nodes, DRC rule M4.W.3 alone) and wrote the top's rows of
runs/signoff.csv. Cell counts and power by group are from ``make account``
on the same build.

The trunk figure is the same on the detailed route and after the hold ECO,
which keeps the trunk wires fixed. Its ten pieces of 1 um or more:

::

    clknet_2_1_0_clk_reg                     M2 H 1.67  (127.58,16.96)  under a reserved M7 stripe
    clknet_3_1_1_clk_dsp_regs                M5 V 1.08  (360.24,22.75)
    clknet_3_4_1_clk_dsp_regs                M5 V 3.93  (418.08,91.78)
    clknet_4_11__leaf_clk_dsp_regs_split2    M3 V 2.00  (418.43,81.49)
    clknet_4_11__leaf_clk_dsp_regs_split2    M3 V 1.46  (418.36,83.65)
    clknet_4_10__leaf_clk_dsp_regs_split1    M3 V 1.73  (388.73,78.79)
    clknet_4_8__leaf_clk_dsp_regs_split2     M3 V 1.10  (434.30,94.81)
    clknet_4_8__leaf_clk_dsp_regs            M3 V 1.76  (397.84,105.25)
    clknet_4_15__leaf_clk_dsp_regs_split5    M3 V 1.19  (388.76,175.45)
    net8705                                  M5 V 1.27  (2.26,44.36)    driven by repair buffer max_length8710

None of these nets drives a padding buffer. In the build of a9ddf0b, too,
the nets with pieces were the tree's level-3 and level-4 nets (and the
same clk_reg and repeater nets); there they drove padding buffers because
the padding stood between them and the leaf buffers. So the padding made
most of the trunk nets, but it was not what made the pieces, and the
record of that build read it too far.

Two kinds of piece are left, read from the detailed route's guides and the
supply wires:

- Descents from the trunk to a pin on M5 or M3 where the guide gives M7.
  ``clknet_3_4_1`` runs on M6 at y 94.9 um and goes down 3.93 um on M5,
  beside the M5 supply pair at x 417.5 to 417.8 um, to the input of
  ``clkbuf_4_8__leaf_clk_dsp_regs_split1`` at y 90.5 um. Its guide there is
  M7 only (x 417.81 to 418.38, y 90.06 to 95.19), the M7 tracks at x 418.064
  and 418.128 um are clear of supply metal, and the pin's row is clear of
  the M6 pairs (y 87.3 to 88.0 and 92.7 to 93.4 um), so the detailed router
  left its guide for a path with two vias fewer.
- Short joins on M3 between a split buffer of a level-4 net and leaf
  buffers 2 um above and below it in the same column, where the leaf split
  (flow/cts.tcl) put the copy at the centre of its few loads.

No step for them was tried in this run. Release 1.3's 8.4 um came from a
tree with two pieces on tree nets; this placement's tree has eight.
