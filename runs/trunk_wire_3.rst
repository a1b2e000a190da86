Clock-trunk wire below its layers: straight stacks, abutted chains and the partition's input budget
===================================================================================================

Release 1.0 reads 100.2 um of trunk wire below M5 in the channel and
92.4 um below M6 at the top (runs/trunk_wire_1.rst and
runs/trunk_wire_2.rst give attempts 1 to 4 at each level). The attempts
below are new. Each ran on a copy of release 1.0's build folder
(runs/release_1_0.rst): the tree stage (flow/cts.tcl) from the placed
database of that build, then flow/route.tcl and flow/finish.tcl, beside the
release run (6 threads, the detailed router 8). Trunk figures are the rule report's on the
detailed route before any ECO, against the same build's own detailed
route; timing is flow/finish.tcl's, on the extracted parasitics, before the
ECO unless a row says otherwise. The release build's figures repeat the
fifth make signoff's to the digit (94.4 um in the channel and 94.7 um at
the top before their ECOs).

None of these is a make run from an empty folder, and no sign-off ran on
them. The first make signoff with these steps in the flow is the one that
release 1.1 waits for.

The steps
---------

Straight stacks (both levels, flow/clock_pins.tcl, called by flow/cts.tcl
after the tree's last legalization). Each input pin on a trunk net is
placed where no supply strap, reserved stripe or other fixed metal of M3
up to the top routing layer lies over it: the pin's bar clear of every
vertical shape by 0.15 um, and some of its length clear of every
horizontal one by 0.15 um. A cell whose pin is covered moves along its row
or up to six rows off, to the nearest place that is clear and free of
fixed cells, and stays fixed while the legalizer makes room. The step runs
up to three passes, since the legalizer can push an unmoved cell under a
strap. The query after it (clock_pins_without_stack) lists every trunk-fed
cell that still has no straight stack, and every chain that is not
abutted, before routing; the tree stage logs both counts.

Abutted chains (both levels, the same step). A chain of buffers in which
each drives only the next, within 5 um (the top's leaf padding, one to
three BUFx12 ahead of a leaf buffer, and any such pair the tree builder
made), is placed in one row, west to east in chain order, each cell
abutting the next, with the last cell (the one that drives the loads)
where it stood. A BUFx12's output bar then lies 0.036 um from the next
cell's input bar, so the inner net needs no wire of 1 um. A chain that
finds no place with its first pin clear is abutted anyway, and a chain
that finds no place at all leaves its first cell and tries with the rest.

The partition's minimum input delay (constraints/bwl_channel.*.sdc).
``scripts/flat_timing.tcl`` with BOUNDARY=1 on release 1.0's routed
netlists and SPEF gives, for each input pin of each partition, the earliest
data against the mean clock arrival at that partition's own registers.
At FF the least is 45.3 ps (in_data of u_channel0): the launch register
u_capture/capture_data[35] clocked at 244.8 ps against the partition's
mean of 238.5 ps, 34.8 ps of clock-to-output, and the top's inverter that
drives the pin (7.0 ps). At SS the least is 78.6 ps. The partition now
takes 40 ps, 5 ps below the least, against 0 ps before; the signoff
configuration's port budget follows (input_ns 0.040 to 0.545). In the same
flat run the path above meets hold by 70.7 ps at FF, through one HB4xp67
inside the partition that the 0 ps budget had put there.

Guide move in the channel (flow/guide_move.tcl, now sourced by both
levels' route files).

Channel
-------

The release build's detailed route, read with the same query: 201 of the
666 trunk-fed input pins had fixed metal over them. Of its 94.4 um of low
pieces, 55.4 um (25 pieces) lay at the nearest load pin of such a pin and
39.0 um (23 pieces) at pins that were clear.

==========================  ==============  ==============  ==============  ==============
figure                      release 1.0     C1: straight    C1b: and 0.15   C3: and input
                            build           stacks, 0.05    um, guide move  budget 40 ps
                                            um clearance
==========================  ==============  ==============  ==============  ==============
pins moved, left without    n/a, 201        199, 2          263, 1          263, 0
  a stack
chains abutted              n/a             7 (15 cells)    7 (15 cells)    7 (15 cells)
guides lifted, moved        38, n/a         23, n/a         51, 1           44, 1
trunk wire below M5         94.4 um         55.6 um         58.3 um         54.1 um
  (pin access, between)     (36.1, 58.3)    (21.3, 34.2)    (18.2, 40.1)    (16.8, 37.3)
nets with low pieces        36              31              26              25
pieces under 1 um           1,979,          1,972,          1,979,          1,956,
  (left out)                318.7 um        291.7 um        262.5 um        259.9 um
router violations           0               0               0               0
SS setup, FF hold           +2.0, -3.7 ps   +1.6, -8.8 ps   -14.5, -6.7 ps  +14.0, -5.3 ps
==========================  ==============  ==============  ==============  ==============

The ECO repairs the fast corner's hold in every make run (the release
build: -3.7 ps before it, +3.4 ps after). C1b's setup miss is again the
in_data port paths: in_data[54] to in_data_q[54] carries two HB4xp67 of
111.5 and 121.7 ps at SS, and its capture clock arrives at 240.5 ps
against a reference of 272.4 ps. With the input budget of C3, the worst SS
path is inside the octave decimator (window_select[1] to the history
register file), and the channel has +14.0 ps before its ECO.

What is left in the channel is not at covered pins. After C1 the query
finds the nearest load pin of every remaining piece clear, and 22 of the 39
pieces lay at pins 0.05 um from an M5 strap; with 0.15 um (C1b) they lay
0.16 um from it and the total did not fall. Reading the longest net of C1b
(clknet_0_u_octave_decimator/g_window[0].u_window_gate.gated_clk, 10.4 um)
against its guides: the global router gave the net M6 from x 54.2 to 85.5
um at y 23.37 to 23.94, and M5 drops at each load, yet the detailed router
ran 2.3, 3.0 and 5.2 um of it on M4 just outside the guide, at y 23.28 to
23.69. No strap covers those M6 tracks, so signal wire on M6 (the
partition's top routing layer) is what holds them. The next step in the
channel is therefore a routing one: M6 capacity kept for the trunks where
they run, or the trunks routed before the signals.

Top
---

T2 carries the straight stacks and the abutted chains, with the stripe step
and the guide move of release 1.0. It ran on the release build's placed
top with the routed channel views of the same build (the channel of
release 1.0, not C3).

==========================  ==============  ==============
figure                      release 1.0     T2
                            build
==========================  ==============  ==============
buffers off the stripes     303             303
pins moved, left without    n/a             149, 0
  a stack
chains abutted, left apart  n/a             173 (626 cells), 0
trunk input pins under a    4               0
  stripe
guides lifted, moved        190, 60         89, 9
trunk wire below M6,        94.7 um         36.5 um
  before the ECO
  (pin access, between)     (64.6, 30.1)    (22.5, 14.1)
trunk wire below M6,        92.4 um         31.9 um
  after the ECO
  (pin access, between)     (65.0, 27.4)    (17.4, 14.6)
nets with low pieces        62              19
pieces under 1 um           2,300,          1,616,
  (left out, after ECO)     406.9 um (1)    169.3 um
router violations           0               0
ECO buffers (slew, hold)    8, 67           7, 72
SS setup, FF hold,          +67.0, +2.9 ps  +65.4, +2.1 ps
  before the ECO
SS setup, FF hold,          +61.8, +9.4 ps  +65.1, +10.3 ps
  after the ECO
tree stage, SS setup and    +99.2, +11.6    +98.7, +9.2
  FF hold (placement RC)
==========================  ==============  ==============

(1) before the ECO, on the release build's 5_2_route.odb.

The 173 chains are the 171 leaf padding chains of release 1.0 and two
chains that start at a leaf split buffer. Two five-cell chains in the east
strip's first site column (x 388.7) found no place and were placed
without their split buffer. What is left at the top is 22 pieces in 19
nets: 10 on M3, 9 on M5 and 3 on M4, the longest net 3.7 um
(clknet_4_12__leaf_clk_dsp_regs).

Not read in these trials: sign-off, flat timing and the port skew of
runs/cts_top_ports_1.rst. The tree stage's timing moved by less than 3 ps
at both corners, and the hold margin after the ECO rose; the port skew is
a sign-off figure and comes with the next make signoff.

C3's ECO
--------

A first start of C3's ECO was killed by the system's out-of-memory killer
at 30% of its detailed route, while release 1.0's four sign-off runs ran
beside it. It ran again from the same finished database after they ended
(flow/route.tcl with START=eco, then flow/finish.tcl), and routed at its
first try:

==========================  ==============  ==============
figure                      release 1.0     C3
                            make run
==========================  ==============  ==============
ECO hold buffers            58              49
trunk wire below M5,        100.2 um        74.2 um
  after the ECO
  (pin access, between)     (34.9, 65.3)    (26.2, 48.0)
nets with low pieces        44              40
SS setup, FF hold,          +1.9, +3.4 ps   +12.7, +4.2 ps
  after the ECO
slew, load, fanout          0               0
  violators
==========================  ==============  ==============

The ECO added 20.1 um to C3's 54.1 um, as it added 5.8 um in the release
run: it reroutes the nets near its new cells, and flow/route.tcl skips the
guide lift and the guide move at the ECO ("The ECO keeps the trunks'
wires"), so a trunk net that the ECO rips up is routed again without them.
Lifting and moving the guides of the trunk nets that the ECO reroutes is
the next step for both levels.

Threads: flow/route.tcl runs the detailed router at 8 threads whatever
THREADS says, so every detailed route above ran at 8 threads, as in the
make runs; the other steps ran at 6.

The ECO's trunk nets (C4, C5, T3, T4)
-------------------------------------

Two forms of the ECO were tried after release 1.0, on copies of C3's
detailed route and of T2's (with a flow/finish.tcl run on T2's
5_2_route.odb for the parasitics before the ECO). The flow scripts of
commit 9f8cfbc ran them; commit 75d1dea reverted both forms, so the ECO of
release 1.1 is C3's and T2's.

Guide lift of the rerouted trunk nets (C4 in the channel, T3 at the top).
After the incremental global route, the trunk nets that the ECO had
stripped of their wires got the guide lift and the guide move of the
first route. The ECO stripped 63 of the channel's 181 trunk nets and 141
of the top's 533 whole, since each had a pin within 2 um of a new cell.
The lift found no guide segment below the clock layers in either (``trunk
guides lifted: 0 segments``), and the move found none on a blocked track.
C4 stopped after its detailed route (0 violations), because its script file
was changed while it ran, and T3 was stopped in its detailed route to keep
memory for the release run; neither reached a rule report. The logs show
that the lift has nothing to do there: the new guides of those nets
already lie on the clock layers.

Trunk wires kept (C5 in the channel, T4 at the top). A trunk net kept its
wires unless it had a pin on a new or resized cell, or lay near a cell
named by ECO_FREE. No trunk net lost its wires at either level (63 and 141
kept), and the detailed router was left to repair around the new cells:

==========================  ==============  ==============  ==============  ==============
figure                      C3: nets        C5: trunk       T2: nets        T4: trunk
                            routed again    wires kept      routed again    wires kept
==========================  ==============  ==============  ==============  ==============
trunk wire below the        74.2 um         100.0 um        31.9 um         40.3 um
  clock layers, after ECO
  (pin access, between)     (26.2, 48.0)    (30.1, 69.9)    (17.4, 14.6)    (25.1, 15.1)
nets with low pieces        40              45              19              22
pieces under 1 um           1,966,          1,997,          1,616,          1,606,
                            275.7 um        280.7 um        169.3 um        167.7 um
ECO hold buffers            49              49              72              72
SS setup, FF hold           +12.7, +4.2 ps  +13.6, +3.9 ps  +65.1, +10.3 ps +65.1, +10.7 ps
tries (DRT-1231 stops)      1               2               1               1
==========================  ==============  ==============  ==============  ==============

Keeping the wires is worse at both levels. The detailed router's repair
rips up trunk wire in the regions around the new cells and routes it again
after the signals, as when the ECO routes the whole net again, and it
lays the repaired parts on M2 to M4 (the channel's longest net,
clknet_0_u_octave_decimator/g_window[0].u_window_gate.gated_clk, read
11.9 um before the ECO, 10.0 um after C3's and 17.9 um after C5's). C5 stopped once with DRT-1231 at
u_octave_decimator/g_window[6].even_samples[104] and routed at its second
try. What is left after the ECO at both levels comes from routing the
trunks after the signals; the next step is a detailed route of the trunk
nets ahead of the signals, not a change to the ECO.
