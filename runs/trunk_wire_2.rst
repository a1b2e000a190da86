Clock-trunk wire below its layers: lifted guides on blocked tracks
==================================================================

Cause
-----

The rule report of the third make signoff counted 364.0 um of trunk wire
below M6 at the top (76 of 533 trunk nets) and 100.2 um below M5 in the
channel. A listing of every low piece of the top's routed database, with its
layer, box and the reserved M7 stripes, showed that the long pieces are
vertical runs on M5 under a reserved M7 stripe: x 389.3 to 389.6 beside the
partitions' east edge (stripe x 388.85 to 390.19, 15.4 um on
clknet_3_1_1_clk_dsp_regs, 9.8 um on clknet_3_6_1_clk_dsp_regs) and x 5.5 in
the west strip (stripe x 4.85 to 6.19, 17.9 um on net8766). The longest
horizontal piece, 11.2 um of M4 at y 17.47 on clknet_2_0_0_clk_reg, lies
under the M6 supply straps at y 17.11 to 17.78.

The global route (5_1_grt.odb of that run) had laid these segments on M5 in
cells of 0.57 um. The guide lift of flow/route.tcl moves such a segment to
M7 in the same cells, and there a stripe covers every M7 track. The
detailed router then had no track in the guide and ran the segment on M5,
as the global router had laid it.

Attempt 4 (top), 1 (for this cause)
-----------------------------------

After the lift, each trunk guide on M6 or M7 whose cells hold no free track
of its layer moves to the nearest cells that hold one, with a bridge guide on
the layer below at each end (flow/bwl_top.route.tcl). Free means that no
obstruction or supply wire covers the track over the guide's whole length.

Trial: the global route of the third make signoff (channel and top copied
to a scratch build), the lift and the move, then flow/route.tcl's detailed
route from START=detail at 4 threads (top, 55 min) and 3 threads (channel,
79 min), then flow/finish.tcl. Figures before the ECO, against the same
run's databases before its ECO:

==================================  ==============  ==============
figure                              before          trial
==================================  ==============  ==============
top: guides lifted, moved           331, n/a        331, 133 in 94
                                                    nets
top: trunk wire below M6            373.3 um        178.1 um
  (pin access, between cells)       (144.5, 228.9)  (66.5, 111.6)
top: nets with low pieces           78              71
top: router violations              0               0
top: SS setup, FF hold              +47.8, +4.7 ps  +48.1, +4.3 ps
channel: guides moved               n/a             19 in 13 nets
channel: trunk wire below M5        94.4 um         55.8 um
channel: SS setup, FF hold          +2.0, -3.7 ps   -4.1, -3.7 ps
==================================  ==============  ==============

The channel's worst setup path after the move is an input port,
in_data[37] to in_data_q[37]: its capture clock arrives at 234.5 ps against
the 274.2 ps reference of the port budget, about 10 ps earlier than in the
run before. The change of the trunk's tracks moved the tree's balance, and
the channel has no setup margin to give. The channel therefore does not take
the step, and its figure stays at 100.2 um. The top takes it.

What is left at the top (listing of the trial's low pieces): vertical runs
on M5 at x 389.1 to 389.4 between clock buffers that the legalizer put in
the east strip's first site column (x 389.29), whose input pins lie under
the stripe (17.4 um on clknet_3_7_1_clk_dsp_regs, 13.9 um on
clknet_4_14__leaf_clk_dsp_regs_split5), and M2 and M3 jogs of 1.0 to 1.5 um
at leaf-buffer pins. The first is the placement-level cause that
runs/trunk_wire_1.rst names: buffers to be placed with their pin under a
free track.

Not read in the trial: the ECO, sign-off and the rule report after the ECO,
which come from the next make signoff.
