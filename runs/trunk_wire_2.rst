Clock-trunk wire below its layers: lifted guides on blocked tracks
==================================================================

The top's attempts at its trunk wire below M6 (runs/trunk_wire_1.rst has
the channel's):

==========================================  ==============  ===============================
attempt                                     top             where
==========================================  ==============  ===============================
1. trunk guides lifted to the clock         116.0 um in 14  top routing 5 (runs/
   layers before detailed routing           of 59 nets      route_bwl_top_3.rst), after
                                                            its ECO
2. partition clock pin on M6, reached       318.1 um in 33  first make signoff (runs/
   through a window in the top's M6         of 92 nets      own_checks_round2.rst); the
   blockage                                                 tree had grown to 92 trunk nets
3. lifted guides moved to free tracks       178.1 um in 71  copy of the third make
   (below)                                  of 533 nets,    signoff's global route
                                            before the ECO
4. and trunk buffers moved off the          97.5 um in 63   copy of the third make
   reserved M7 stripes (below)              of 533 nets,    signoff's tree
                                            before the ECO
==========================================  ==============  ===============================

The third make signoff, with attempts 1 and 2 and the leaf padding of
runs/cts_top_ports_1.rst (533 trunk nets), read 364.0 um after its ECO and
373.3 um before it.

Cause
-----

The rule report of the third make signoff counted 364.0 um of trunk wire
below M6 at the top (76 of 533 trunk nets) and 100.2 um below M5 in the
channel. A listing of every low piece of the top's routed database
(scripts/trunk_pieces.tcl), with its layer, box and the reserved M7
stripes, showed that the long pieces are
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

Attempt 3 (top): guides moved to free tracks
--------------------------------------------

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

Not read in the trial: the ECO, sign-off and the rule report after the ECO.
The fourth make signoff (runs/make_signoff_4.rst) is the first make run with
this step.

Attempt 4 (top): trunk buffers off the stripes
----------------------------------------------

After the tree's last legalization, each cell whose input pin on a trunk net
lies within a reserved M7 stripe, or within 0.1 um of one, moves along its
row to the nearer side of the stripe where the pin clears it by 0.1 um, past
any fixed cell, and stays fixed while the legalizer makes room
(flow/clock_pins.tcl, called by flow/cts.tcl at levels with reserved
stripes, so not in the channel).

Trial: the tree database (4_cts.odb) of the third make signoff, the step and
the legalizer, then the whole route stage of flow/route.tcl with the guide
move of attempt 4, at 4 threads (48 min of detailed routing), then
flow/finish.tcl. Figures before the ECO:

==================================  ==============  ==============  ==============
figure                              third make      attempt 3       attempt 4
                                    signoff         (guide move)    (and buffers
                                                                    moved)
==================================  ==============  ==============  ==============
buffers moved, pins left under      n/a             n/a             303, 4
  a stripe
guides lifted                       331             331             190
guides moved to free tracks         n/a             133             60
trunk wire below M6                 373.3 um        178.1 um        97.5 um
  (pin access, between cells)       (144.5, 228.9)  (66.5, 111.6)   (62.4, 35.1)
nets with low pieces                78              71              63
longest                             62.9 um         17.4 um         6.0 um
router violations                   0               0               0
SS setup, FF hold                   +47.8, +4.7 ps  +48.1, +4.3 ps  +69.4, +3.1 ps
slew, load, fanout violators (SS)   66              74              47
==================================  ==============  ==============  ==============

With the buffers off the stripes the global router laid fewer trunk segments
below M6 (190 lifted against 331), and what is left is mostly short: 26
pieces on M2 and 22 on M3 of 1.0 to 1.5 um at leaf-buffer pins, 16 on M5,
the longest 6.0 um on clknet_4_13__leaf_clk_dsp_regs.

flow/cts.tcl with the step then ran on the same placed top (the whole
clock-tree stage, 4 threads): 303 buffers moved and 4 pins under a stripe,
as in the trial, with +99.2 ps of setup at SS and +11.6 ps of hold at FF on
placement parasitics. Its database is not byte-equal to the trial's, whose
tree came from the make run at 8 threads; it was not routed.

No make run has used this step yet: the fourth make signoff started at
8b94c88, before it was written.

The flow at 26c7b59 (attempts 3 and 4), top stages on a copy
---------------------------------------------------------------

The top's stages from the tree on ran as flow/project.mk runs them
(flow/cts.tcl, flow/route.tcl, flow/finish.tcl, the ECO and finish again),
at 8 threads, on a copy of the fourth make signoff's build folder (its
placed top and routed channel views), from a clone at 26c7b59. This is not
a make run from an empty folder, and no sign-off ran on it.

==================================  ==============  ==============
figure                              fourth make     this run
                                    signoff
==================================  ==============  ==============
buffers moved, pins left under      n/a             303, 4
  a stripe
guides lifted, moved                331, 133        190, 60
trunk wire below M6, before ECO     184.5 um        94.7 um
trunk wire below M6, after ECO      181.9 um        92.4 um
  (pin access, between cells)       (63.0, 119.0)   (65.0, 27.4)
nets with low pieces                73              62
longest                             24.9 um         6.1 um
router violations                   0               0
ECO buffers (slew and wire, hold)   12, 54          8, 67
SS setup, FF hold after the ECO     +49.0, +8.9 ps  +61.8, +9.4 ps
slew, load, fanout violators        0               0
==================================  ==============  ==============

What is left is pin access: 24 pieces on M2 and 24 on M3 of 1.0 to 1.75 um
at leaf-buffer pins, and 14 on M5; the longest net is
clknet_4_13__leaf_clk_dsp_regs with 6.1 um.

Fifth make signoff
------------------

The fifth ``make signoff``, from an empty build folder at f9d8de9, the first
make run with attempts 3 and 4 both in the flow, gave the same figures to
the digit: 303 buffers moved and 4 pins left under a stripe, 190 guides
lifted and 60 moved, 94.7 um before the ECO and 92.4 um after it (65.0 um
pin access, 27.4 um between cells, 62 of 533 nets), 0 router violations,
+61.8 ps of setup at SS and +9.4 ps of hold at FF (runs/make_signoff_5.rst).
Of its 64 pieces, 33 (42.1 um) lie on the one-load nets from the leaf
padding buffers (clkpad_*) to the leaf buffers, as jogs on M2 or M3 at the
leaf buffer's input pin (runs/own_checks_round6.rst).

A reading of that run's routed top (6_final.odb, by a short odb query after
the run) shows where these nets come from: 171 leaf buffers of clk_dsp have
padding ahead of them, a chain of one to three BUFx12 (170, 153 and 104
nets at the first, second and third position) placed on neighbouring rows
beside the leaf buffer. Each net of such a chain drives one buffer, so the
rule report counts it as trunk, although its pins lie 0.3 to 3.7 um apart
(half-perimeter of the pins' centres, median 1.1 um over all 429 such nets). A
further attempt would give each chain one cell of the same delay, or place
the chain's buffers so that each output pin lies within 1 um of the next
input pin; neither has been tried.
