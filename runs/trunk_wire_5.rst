Clock-trunk wire: trunk-only route, spread trunk guides, fixed trunks in the ECO
================================================================================

Release 1.1 (runs/release_1_1.rst) reads 54.1 um of clock-trunk wire below
M5 in the channel after its detailed route and 74.2 um after its ECO, and
22.8 and 23.7 um below M6 at the top. This record holds three further
attempts in the channel, each different from the seven of
runs/trunk_wire_1.rst to runs/trunk_wire_4.rst, a reading of the top's
nets, and a full build with attempts 2 and 3. The trials ran on copies of
the databases of a rebuild of release 1.1's flow (commit f79acd3, whose flow
scripts and constraints are those of release 1.1) from an empty build
folder, whose figures at both levels equal release 1.1's (trunk wire 54.1
and 74.2 um in the channel, 22.8 and 23.7 um at the top; setup +12.7 and
+45.1 ps at SS, hold +4.2 and +9.8 ps at FF). Every trunk figure below is
from the rule report (scripts/rule_report.tcl) of the database named.

Summary, in the channel:

==========================================  ========================  ==========
attempt                                     trunk wire below M5       taken
==========================================  ========================  ==========
1, trunk nets alone on M5-M6                no route (DRT-0255)       no
2, a free track for each guide segment      57.5 um routed (54.1)     no
3, the ECO leaves fixed trunk wires alone   +0.0 um through the ECO   yes
                                            (+20.1)
==========================================  ========================  ==========

Attempt 1: trunk nets alone, held to the trunk layers
-----------------------------------------------------

flow/trunk_route.tcl holds the step (``route_trunks_alone``, switched on by
``TRUNK_PASS_LAYERS="M5 M6"`` for flow/route.tcl; the flow does not use it).
From a copy of the channel's global route (5_1_grt.odb), after the guide
lift of the flow (44 segments; the guide move was not applied, since a run
resumed from the global route did not then read the level's route file,
which is fixed now), it marked the 38,299 other signal nets
special and took their guides off, so that the detailed router saw only the
181 trunk nets, set the routing layers to M5-M6 (``detailed_route
-bottom_routing_layer`` is refused in this OpenROAD, DRT-0509, and the
router takes its range from ``set_routing_layers``), and ran
``detailed_route`` at 8 threads.

The router stopped in its first iteration with DRT-0255 (maze route cannot
find a path) in 68 route boxes, on 35 trunk nets, among them
clknet_3_3_0_clk_dsp_regs, clknet_3_5_0_clk_dsp_regs and the root nets of
the octave decimator's window gates. In each box it reports the M1 access
points of a trunk-fed input pin (BUFx12 inputs, for example x 27.513 um,
y 3.555 to 3.735 um) with no path to the rest of the net. The same 68 boxes
failed with ``-via_access_layer M2``.

Pin access under the limit, read from the channel's track grids: M3 tracks
lie at x = 9 + 36k nm and M5 tracks at x = 12 + 48k nm, and no x is on both
(36a - 48b = 3 has no integer solution, since 12 does not divide 3). A via
stack from an M1 pin to M5 that stands on a track of every layer on the way
therefore does not exist anywhere in the channel: each connection needs a
planar piece on M2 to M4 of at least the 3 nm offset, in practice one
track's jog. Below its bottom routing layer the router builds only its
restricted access from a pin's access points, and for 68 pin connections
it found none. The step cannot be judged by detailed route at this limit,
and it was not taken.

Attempt 2: a free track for each trunk guide segment
----------------------------------------------------

The low pieces left by release 1.1's channel route lie mostly in a band at
y 22.2 to 25.6 um, most of them on M4 at y 23.3 to 23.7 um under the root
nets of the octave decimator's window gates (clknet_0_u_octave_decimator/
g_window[0], [2], [4], [6] and [7] u_window_gate.gated_clk, 4.0 um at most
in one piece) and of the octave interpolator's window chains. The channel's
M6 supply straps run in pairs every 5.4 um, VSS at y 22.509 to 22.797 um
and VDD at y 22.893 to 23.181 um in that band. M6's spacing to a wire of
0.288 um is 0.072 um, so no M6 track lies free within 0.088 um of a strap
(half the wire and the spacing): of the nine M6 tracks of the global
router's cell row at y 22.80 to 23.37 um only the one at y 23.312 um is
free, and the trunk guides that the global router put in that row share it.
Release 1.1's guide move (flow/guide_move.tcl) moved a guide only when its
row had no free track at all, and counted a track as taken only within
0.048 um of a blocker.

The trial's guide move (flow/guide_move.tcl of commit 2b21f14) gave every
trunk guide segment on the two trunk layers a track of its own. The
segments are taken longest first (1,260 in the channel); each takes the
first track of its own row that no blocker comes within half a wire and the
layer's spacing to the blocker's width of, and that no segment placed
before holds along its span with a pitch at each end; a segment whose row
has no such track moves to the nearest row within 8 rows that has one, with
bridges on the other trunk layer at its ends, as before. The query reads
the nets from the rule report's trunk definition and the blockers from the
database; it names no net or coordinate.

Attempt 3: the ECO leaves the trunk wires alone
-----------------------------------------------

Release 1.1's ECO (flow/route.tcl, START=eco) destroys the wires of every
net with a pin within 2 um of a new or resized cell, trunk nets among them,
and the detailed router then routes those trunk nets again with the
signals; in the channel that took the trunk wire from 54.1 to 74.2 um. The
ECO kept release 1.1's trunk wires as ROUTED in trial C5 (runs/
trunk_wire_4.rst), where the router's repairs around the new cells ripped
45 trunk nets up and left 100.0 um.

The flow now marks every trunk wire FIXED after the detailed route
(``fix_trunk_wires`` in flow/trunk_route.tcl). The detailed router reads a
net whose first path is FIXED as fixed and does not rip it up. The Tcl
interface has no way to set a wire's path type, so each trunk wire is
decoded and encoded again path by path with the new type, its patch
rectangles read from the wire's raw data; the step stops the run unless
the new raw data equal the old but for the wire-type bits of the path
opcodes. On a copy of the rebuild's routed channel all 181 trunk wires were
rewritten in 0.5 s, and the rule report read 54.1 um before and after. The
ECO keeps the wires of a trunk net near a new cell, and destroys them only
for a trunk net with a pin on a new or resized cell, or near a cell that
make frees after a DRT-1231 stop, as before.

On a copy of the rebuild's routed channel, with 57 new or resized cells
as in the rebuild's own ECO, the ECO kept the
wires of 63 trunk nets near new cells and removed 4,604 wires, against
4,667 without the step. Its detailed route stopped in its third iteration
with DRT-1231 at u_octave_decimator/g_window[6].even_samples[104]$_DFF_P_/SE,
the pin at which C5 had stopped. The second try, with that cell freed as
make frees it (4,754 wires removed), was stopped in its second iteration,
with the trial of attempt 2, to give the memory to the full build of the
next section; so the step has no figure on its own.

In the full build of commit 2b21f14 (next section), whose channel global
route repeats the rebuild's (the same slack after repair, -1.6 ps setup at
SS), the guide move gave 1,260 segments a track each and moved 17 segments
in 14 nets, none without a free track within 8 rows. The detailed route
read 57.5 um of trunk wire below M5 in 26 nets (M4 22 pieces, M3 10, M2
3; pin access 15.6 um, between cells 41.9 um; 1,946 pieces under 1 um,
255.7 um), against 54.1 um in 25 nets in the rebuild. The longest is still
clknet_0_u_octave_decimator/g_window[0].u_window_gate.gated_clk, 12.0 um
(11.9 before): its M6 guides run from x 54.15 to 85.50 um in the row at
y 23.37 to 23.94 um, which has nine free M6 tracks, and the router laid
four M4 pieces of 1.6 to 4.0 um at y 23.14 to 23.69 um beside them. A
free track in the guide's row does not keep the router on M6 there, so
the cause of these pieces is not the guides' tracks. The step does not
lower the channel's figure and was taken out of the flow again; at the top
it gave 26.9 um after the detailed route against 22.8 um (below).

Attempt 4: the top's 14 nets
----------------------------

The rebuild's top reads 22.8 um of trunk wire below M6 after its detailed
route (13 pieces) and 23.7 um after its ECO, in 14 nets and 15 pieces of
1.1 to 2.8 um, as release 1.1 did. Each piece, with the pins within 1.5 um
of it and the nearest reserved M7 stripe (within 0.6 um), read from the
final database:

=====================================  ======  =========================================  =============
net                                    piece   ends                                       M7 stripe
=====================================  ======  =========================================  =============
clknet_4_0__leaf_clk_dsp_regs_split2   M3 2.8  two padding-chain inputs, x 387.85 and     none
                                               388.66, y 15.4 and 18.7
clknet_4_2__leaf_clk_dsp_regs_split1   M3 2.0  two padding-chain inputs in one column,    388.85-390.19
                                               x 388.66, and the driver beside them
clknet_4_11__leaf_clk_dsp_regs_split3  M3 2.0  two padding-chain inputs in one column,    414.45-415.79
                                               x 416.03
clknet_0_clk_dsp                       M3 1.9  one input, x 196.74 (routed again by the   none
                                               ECO)
clknet_0_clk_dsp_regs                  M4 1.8  one input, x 254.84 (routed again by the   none
                                               ECO)
clknet_4_9__leaf_clk_dsp_regs_split1   M3 1.7  an input and its driver in one column,     none
                                               x 418.2 to 418.4
clknet_3_1_1_clk_dsp_regs              M5 1.7  one input, x 350.26                        none
clknet_4_13__leaf_clk_dsp_regs_split3  M5 1.5  an input and its driver, x 434.7 to 434.8  434.93-436.27
clknet_3_7_0_clk_dsp_regs              M5 1.3  the driver's output, x 350.12              none
clknet_port_clk_reg                    M5 1.2  the port buffer's output, x 215.55         214.77-216.11
clknet_4_8__leaf_clk_dsp_regs          M5 1.2  one input, x 401.40                        none
clknet_4_10__leaf_clk_dsp_regs         M4 1.2  an input and its driver, x 391.9 to 393.8  393.97-395.31
                                       M4 1.1  two inputs, x 387.36 and 388.66            388.85-390.19
net8699                                M5 1.1  no pin within 1.5 um (x 8.83, the west     none
                                               edge)
clknet_4_15__leaf_clk_dsp_regs_split4  M3 1.1  padding-chain inputs in one column,        388.85-390.19
                                               x 388.66
=====================================  ======  =========================================  =============

Three causes stand out. Seven nets join two trunk-fed pins, or a driver and
its load, that stand in one column or a few tracks apart, with a vertical
piece on M3 or M5 of 1.1 to 2.8 um instead of a stack up to M7 and down
again; five of them lie at the east strip beside the reserved stripe at x
388.85 um, or within 0.6 um of another stripe, where M7 has no track to
offer. Six nets leave a single pin with a piece of 1.2 to 1.9 um before
their stack, two of them (the roots clknet_0_clk_dsp and
clknet_0_clk_dsp_regs) routed again by the ECO, which removed the detailed
route's longest piece (3.9 um of M5 on clknet_4_9__leaf_clk_dsp_regs_split2)
and added these two. One piece (net8699, at the west edge) joins no pin. Of
steps 1 to 3, step 1 does not fit here either: the top's M7 tracks lie at
x = 16 + 64k nm and its M5 tracks at 12 + 48k nm, so no on-track stack
reaches M7 from M1. Step 3, the ECO that keeps the trunk wires, answers the
two roots, and the full build of the next section has it at the top.

Full build of commit 2b21f14
----------------------------

Commit 2b21f14 carried attempts 2 and 3 and the partition's input budget of
30 ps (runs/input_budget_1.rst). Its ``make signoff`` ran from an empty
build folder in a fresh clone; it was stopped once during the channel's
ECO, by a stop meant for the rebuild's run, and resumed with ``make
signoff`` in the same folder, which redid the channel's finishing step and
its ECO from the saved detailed route. Channel figures, from the rule
report and flow/finish.tcl of each database:

==============================  ===================  ===================
figure, channel                 rebuild of           commit 2b21f14
                                release 1.1
==============================  ===================  ===================
trunk wire below M5, routed     54.1 um, 25 nets     57.5 um, 26 nets
trunk wire below M5, after ECO  74.2 um, 40 nets     57.5 um, 26 nets
pieces under 1 um, after ECO    1,966, 275.7 um      1,946, 255.7 um
ECO                             57 cells, 49 hold    73 cells, 50 hold
                                buffers              buffers; 65 trunk
                                                     nets kept their
                                                     wires
ECO detailed route              0 violations         0 violations, first
                                                     try
SS setup, FF hold, routed       +14.0, -5.3 ps       +17.5, -5.9 ps
SS setup, FF hold, after ECO    +12.7, +4.2 ps       +16.9, +3.8 ps
==============================  ===================  ===================

The ECO with fixed trunk wires added no trunk wire at all: the rule
report's figures after it equal those before it, pieces under 1 um
included, where release 1.1's ECO added 20.1 um in 15 more nets. Its
detailed route ended with 0 violations at the first try, with no DRT-1231
stop, and setup and hold still pass in the channel. Attempt 3 stays in
the flow. Attempt 2, whose guide move gave the 57.5 um before the ECO, was
taken out again (above), so the flow now expects the rebuild's 54.1 um
after the detailed route to hold through the ECO; no build of that flow
has run yet. The channel's sign-off in the same make run (signoff 1.6d)
read ``SIGNOFF PASS bwl_channel: 29 passed; not applicable: frozen,
antenna, rebuilt, levels, faults``, with setup +16.9 ps at SS, hold +3.8
ps at FF and 54.6 mW. The top of this build was still being built when
this record was written; its detailed route ended with 0 violations and
read 26.9 um of trunk wire below M6 in 645 trunk nets (1,704 pieces under
1 um, 176.1 um), against 22.8 um in 470 nets in the rebuild, so the
per-track guide move does not lower the top's figure either. The rule
report of the top's final database, read later on the same build, gives the
same figures (26.9 um in 14 nets; 1,704 pieces under 1 um, 176.1 um): the
top of this build had no ECO, since its finishing step found no hold miss
(setup +8.5 ps at SS, hold +3.8 ps at FF), so this build does not test the
ECO with fixed trunk wires at the top. The top's sign-off of this build
was stopped before its end. Its flat timing is in runs/input_budget_2.rst.

