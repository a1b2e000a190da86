Clock-trunk wire: supply rows, clock gates by row, one trunk per row
=====================================================================

Release 1.2 (commit 7339e5e, runs/release_1_2.rst) reads 40.4 um of
clock-trunk wire below M5 in the channel and 37.9 um below M6 at the top,
before and after each ECO, against zero. This record reads the top's
longest net, the other twelve and the top's worst setup path from the
release run's databases, and then tries one step at the top and three in
the channel, each on a copy of the release run's databases. Trunk figures
are from the rule report (scripts/rule_report.tcl) of the database named,
slacks from flow/route.tcl and flow/finish.tcl.

=======================================  ==================  ==================  ==========
step                                     channel, below M5   top, below M6       taken
=======================================  ==================  ==================  ==========
release 1.2, routed and after the ECO    40.4 um, 23 nets    37.9 um, 13 nets
trunk guides off supply rows             no guide moved      22.3 um, 12 nets    yes
                                         (C3)
and off supply columns (M7 pads)         not applicable      15.2 um, 9 nets     yes
clock gates by row, with the ECO's       32.5 um, 19 nets    not applicable      yes
setup repair (C1, C1b, C1c)                                  (no clock gate)
one trunk per row (C2)                   60.4 um, 35 nets    not run             no
=======================================  ==================  ==================  ==========

Top
---

Worst setup path at SS
~~~~~~~~~~~~~~~~~~~~~~

The sign-off's func SS setup report and flow/finish.tcl agree: the worst
path is a crossing from clk_reg to clk_dsp, under the SDC's ``set_max_delay
909 -ignore_clock_latency``, so both clock arrivals count as zero::

  Startpoint: u_register_port/dsp_channel[0]$_SDFFE_PP0P_ (clk_reg)
  Endpoint: u_bridge/coef_wdata[59]$_SDFFE_PP0P_ (clk_dsp)
  Path Group: path delay
   3    5.7   67.6   90.6   90.6 v u_register_port/dsp_channel[0]$_SDFFE_PP0P_/QN (SDFHx1)
  14   12.3  189.2  111.5  202.4 ^ u_register_port/_0962_/Y (INVx1_ASAP7_75t_R)
   1    2.6   12.5   40.8  308.1 ^ u_bridge/wire8019/Y (BUFx16f_ASAP7_75t_R)
   2   20.9  140.7   59.0  368.0 ^ u_bridge/wire11126/Y (BUFx2_ASAP7_75t_L)
   2    7.7   79.9   63.2  439.9 v u_bridge/_1942_/Y (INVx2_ASAP7_75t_R)
   1    9.0  101.1   99.0  546.1 v u_bridge/_1943_/Y (OR5x1_ASAP7_75t_L)
  69   59.6  105.4   43.6  703.5 v u_bridge/place4314/Y (BUFx6f_ASAP7_75t_L)
             189.8   58.4  761.9 v u_bridge/_1980_/B (NAND2x1_ASAP7_75t_R)
                           852.5   data arrival time
                    909.0  909.0   max_delay
                    -24.7  884.3   library setup time
                            31.8   slack (MET)

The data take 852.5 ps from the register port (x 120, y 21 um) to the
bridge's write registers in the west strip (x 9, y 107 um). The largest
stages are the INVx1 with 14 loads (111.5 ps, 189 ps slew), the OR5x1
(99.0 ps) and the wire behind the 69-load BUFx6f (58.4 ps).

The same path on the detailed route before the ECO (5_2_route.odb,
extracted in the same way) read 762.5 ps and +121.7 ps: the worst path of
the top there was clk_dsp's at +40.0 ps, and the crossing group's worst
+59.2 ps. The ECO's ``repair_design`` (``-max_wire_length 100`` on the
extracted wires) put the BUFx2 wire11126 at the head of net8014, the
BUFx16f's net of about 99 um to _1942_ and to place4467 in the west strip,
so the BUFx2 drives both at 20.9 fF and 140.7 ps of slew: 59.0 ps in the
buffer, 28.5 ps more in _1942_ and 5.3 ps more in the OR5x1 from the slower
edges, 90.0 ps on the path in all. The ECO
checks no setup after its repair.

Release 1.1's +45.1 ps was a clk_dsp path (runs/top_setup_1_1.rst); the
crossing group was not read there and met by at least that. The same
clk_dsp path reads +40.0 ps in release 1.2 before the ECO and +37.2 ps
after it (gen_lane[0].u_deskew/cycles[4] to acq_data[127]): its capture
clock arrives 16.0 ps earlier (357.4 against 373.4 ps), its data arrive
9.2 ps later, with a hold buffer (hold10100, HB4xp67, 127.6 ps) behind the launch
register, and its reconvergence pessimism gives back 18.7 ps (32.1 against
13.4 ps). So the fall to +31.8 ps is the ECO's buffer; without it the top
would read about +37 ps. A buffer as strong as the one before it would
take back most of the 90 ps; it was not tried. The setup repair that the
ECO now runs after its electrical repair (flow/route.tcl) does not act
here: on a copy of the routed top with the supply-row step below, it
read ``[INFO RSZ-0098] No setup violations found``, since the new
buffer's net has no parasitics until extraction (``[WARNING EST-0027] no
estimated parasitics. Using wire load models.``) and the path then reads
above the 5 ps margin. That copy's ECO was stopped in its detailed route.

Why clknet_3_7_1_clk_dsp_regs ran under the pair
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The driver clkbuf_3_7_1_clk_dsp_regs stands at x 372.7, y 155.5 um, and its
eleven loads are clock buffers in the east strip and the channel above the
partition u_channel3 (x 311.0 to 419.4, y 158.2 to 197.4 um); split1 and
split2 of clknet_4_15 stand at y 196.8 and 197.4 um, just north of the
pair. The global route takes the trunk north on M7 at x 388.2 um, west on
M6 at y 193.8 to 194.4 um to the partition's corner (its M6 blockage ends
at x 385.18, y 193.88 um), north on M7 at x 384.8 um, and then west on M6
in the cell row y 195.51 to 196.08 um from x 385.3 to 364.2 um: the row of
the pair (VSS y 195.309 to 195.597, VDD 195.693 to 195.981 um). The guide
lift found nothing of this net below M6, and the guide move left the row,
since it counted one free track in it::

  FREE M6 row y 195.510-196.080 x 364.230-385.320: 1

The move counts a track taken within half a wire and the layer's spacing,
16 + 32 nm, of a blocker. The free one is at y 196.048 um, 67 nm from the
VDD strap's edge; the M6 spacing table asks 72 nm beside a wire wider
than 32 nm, so no trunk wire fits in the row. The router laid the run on
M4 under the pair at y 195.80 um (4.0, 4.0 and 6.3 um), one 4.0 um piece
on M6 on the next row's track at y 196.112 um, and a 1.7 um M5 piece down
to the partition's corner.

The other twelve nets (21.9 um)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each piece of 1 um or more, with the pins within 1.5 um of it and the
supply shapes within 0.3 um, read from the final database:

======================================  ===========  =====================================================
net                                     piece        ends and neighbours
======================================  ===========  =====================================================
net8738 (west-edge wire repeater)       M5 1.24,     M7 column at x 3.66 under the VSS M9 strap, crossing
                                        1.18, 1.05   the pairs at y 92.7, 98.1 and 168.3 um
clknet_3_3_1_clk_dsp_regs               M5 1.11      same column, across the pair at y 60.3 um
clknet_4_10__leaf_clk_dsp_regs          M5 2.12      M7 column at x 381.0 under the VDD M9 strap, across the
                                                     pair at y 22.5 um to an input 0.9 um above it
clknet_4_14__leaf_clk_dsp_regs_split1   M5 1.11,     across the pairs at y 152.1 and 168.3 um, one to an
                                        1.12         input 0.3 um above the pair
clknet_3_0_1_clk_dsp_regs               M5 1.22      across the pair at y 22.5 um to an input 0.3 um above
                                                     it, beside a VSS stack's M7 pad (x 356.78 to 357.30)
                                                     and a reserved stripe (x 358.13)
clknet_4_0__leaf_clk_dsp_regs           M5 1.00      the driver's output 0.13 um below the pair at y 22.5
                                                     um, under a reserved stripe (x 332.53 to 333.87)
clknet_4_3__leaf_clk_dsp_regs_split1    M3 2.27      two inputs in one column (x 387.36), across the pair
                                                     at y 49.5 um
clknet_4_0__leaf_clk_dsp_regs_split3    M3 2.54      the driver and an input, across the pair at y 17.1 um
clknet_4_8__leaf_clk_dsp_regs_split2    M3 2.27      two inputs in one column (x 416.03), 0.24 um from a
                                                     reserved stripe
clknet_4_14__leaf_clk_dsp_regs_split2   M3 1.16      the driver and two inputs within 1.5 um
clknet_2_2_0_clk_reg                    M3 1.37      two inputs in one column (x 125.4), 0.24 um from an M5
                                                     strap
clknet_4_8__leaf_clk_dsp_regs_split4    M2 1.17      the driver's output to an input beside it
======================================  ===========  =====================================================

Two classes. Eight nets, 16.0 um, cross an M6 supply pair with a vertical
piece on M5 or M3. Where the column is under an M9 strap (net8738,
clknet_3_3_1, clknet_4_10), the M6-M9 via stack of the pair leaves an M7
pad 0.516 um wide that fills the 0.57 um guide column, so the M7 trunk
cannot pass over the pair and drops to M5 under it; most of the others end
at a pin 0.07 to 0.9 um from a pair. Four nets, 6.0 um, join pins that stand in one
column or a cell apart, as runs/trunk_wire_5.rst read in release 1.1.

The step
~~~~~~~~

flow/supply_rows.tcl, called by flow/route.tcl after the guide move, reads
the M6 supply straps from the database and widens each by half a wire and
the layer's spacing for the strap's width (72 nm at 0.288 um). A trunk
guide on the horizontal trunk layer, or a via onto it from the layer
below, in a row with no track clear of those spans moves to the nearest
clear row within 8, with bridges on the vertical trunk layer (and on the
layer below for a via) across both rows at its ends. It also counts the
trunk pins of clock buffers with no clear M6 track along them. No pin is
moved: the straight-stack step of the tree (flow/clock_pins.tcl) already
clears every trunk input pin of horizontal fixed metal by 0.15 um, and the
count is 0 at both levels on release 1.2's global routes, outputs
included. The tree stage was therefore not run again.

On the top's global route the step moved 7 guides in 2 nets
(clknet_3_7_1_clk_dsp_regs's row of the pair to y 194.94 to 195.51 um, and
one via landing of net8738 at y 98.04 um); on the channel's, 2 via guides
of 1 net. Its first form left the M5-to-M6 via guides in the old row and
the detailed router stopped with ``DRT-0229 genGuides_split split_indices
is empty on M5``; the via guides now move with the M6 ones.

Result
~~~~~~

From a copy of the release run's top global route (5_1_grt.odb),
``START=detail`` flow/route.tcl, then flow/finish.tcl, and then, as make
does when hold misses, ``START=eco`` flow/route.tcl and flow/finish.tcl
again, in this worktree's build folder::

  trunk guides moved off supply rows: 7 guides in 2 nets, 0 without a clear row nearby
  trunk pins of clock buffers in supply rows: 0
  [INFO DRT-0199]   Number of violations = 0.
  clock trunk wire below M6/M7 (um), 559 nets                22.3      0  FAIL
  trunk pieces under 1 um below M6/M7, left out as pin access and via landings: 1655 pieces, 170.7 um
  12 trunk nets, longest: {net8738 3.8} {clknet_4_0__leaf_clk_dsp_regs_split3 2.5} ...
  final slow: setup wns 40.0 ps tns 0.0 ps, hold wns 13.3 ps tns 0.0 ps
  final fast: setup wns 330.9 ps tns 0.0 ps, hold wns -0.9 ps tns -0.9 ps
  eco: 70 new cells, 138 nets split, 5766 wires removed
  [INFO DRT-0199]   Number of violations = 0.
  clock trunk wire below M6/M7 (um), 559 nets                22.3      0  FAIL
  final slow: setup wns 31.7 ps tns 0.0 ps, hold wns 21.4 ps tns 0.0 ps
  final fast: setup wns 331.3 ps tns 0.0 ps, hold wns 7.3 ps tns 0.0 ps

clknet_3_7_1_clk_dsp_regs now runs on M6 at y 195.216 um from x 364.7 to
385.2 um, below the pair, with no piece below M6. The other pieces are
release 1.2's but one: net8738's via landing moved down a row, and its M5
piece there grew from 1.18 to 1.56 um, since the M7 pad still blocks that
column. The ECO kept the trunk wires as in release 1.2 (152 trunk nets near
its new cells) and added none; its worst setup path is the same crossing
through the BUFx2 wire11126, 0.1 ps lower.

The route's session read flow/route.tcl as it went: two comment lines
added to the file during the run ended it with ``invalid command name
"hem"`` after it had saved 5_2_route.odb, which the figures above read.

=====================================  ==================  ==================
figure, top                            release 1.2         this step
=====================================  ==================  ==================
trunk wire below M6, detailed route    37.9 um, 13 nets    22.3 um, 12 nets
pieces under 1 um, detailed route      1,659, 171.8 um     1,655, 170.7 um
detailed route                         0 violations        0 violations
SS setup, FF hold, detailed route      +40.0, -0.9 ps      +40.0, -0.9 ps
trunk wire below M6, after the ECO     37.9 um, 13 nets    22.3 um, 12 nets
pieces under 1 um, after the ECO       1,659, 171.8 um     1,655, 170.7 um
SS setup, FF hold, after the ECO       +31.8, +7.4 ps      +31.7, +7.3 ps
=====================================  ==================  ==================

Supply columns
~~~~~~~~~~~~~~

Three of the eight nets that cross a pair below M6 run in M7 columns that
the pairs' M6-M9 via stacks close with an M7 pad. The guide move counts
no via as a blocker, and a pad 0.52 um tall never covers a whole guide, so
it took those columns as free. A second step of flow/supply_rows.tcl, after
the row step, reads the supply straps and the via pads of the vertical
top trunk layer (M7 at the top) from the grid's shapes, widens each by
half a wire and its spacing, and moves a trunk guide on that layer, with
its vias from M6, whose column has no track clear of every one of them
along the guide, to the nearest clear column within 8, with M6 bridges at
its ends. Where the vertical trunk layer is the lower one, as the
channel's M5, pin stacks come up through it and the step does nothing.
From the same copy of release 1.2's global route, with both steps::

  trunk guides moved off supply rows: 7 guides in 2 nets, 0 without a clear row nearby
  trunk guides moved off supply columns: 18 guides in 6 nets, 0 without a clear column nearby
  [INFO DRT-0199]   Number of violations = 0.
  clock trunk wire below M6/M7 (um), 559 nets                15.2      0  FAIL
  trunk pieces under 1 um below M6/M7, left out as pin access and via landings: 1635 pieces, 152.3 um
  9 trunk nets, longest: {clknet_4_0__leaf_clk_dsp_regs_split3 2.5} {clknet_4_8__leaf_clk_dsp_regs_split2 2.3} ...
  final slow: setup wns 40.8 ps tns 0.0 ps, hold wns 13.3 ps tns 0.0 ps
  final fast: setup wns 330.5 ps tns 0.0 ps, hold wns -0.9 ps tns -0.9 ps

=====================================  ==================  ==================
figure, top, detailed route            rows step           rows and columns
=====================================  ==================  ==================
trunk wire below M6                    22.3 um, 12 nets    15.2 um, 9 nets
pieces under 1 um                      1,655, 170.7 um     1,635, 152.3 um
by layer                               \-                  M3 5, M5 4, M2 1
SS setup, FF hold                      +40.0, -0.9 ps      +40.8, -0.9 ps
=====================================  ==================  ==================

The ten pieces left are release 1.2's of the two classes above: five join
pins in one column or a cell apart (clknet_4_8__leaf_clk_dsp_regs_split2,
clknet_4_3__leaf_clk_dsp_regs_split1, clknet_2_2_0_clk_reg and two more),
and five cross a pair to a pin near it (clknet_4_0__leaf_clk_dsp_regs_split3,
2.5 um on M3 across the pair at y 17.1 um, the longest). net8738,
clknet_3_3_1_clk_dsp_regs and clknet_4_10__leaf_clk_dsp_regs, the nets in
the closed columns, have no piece left. The ECO of this copy was not run; the
release run's ECO mended the same -0.9 ps of hold.

Not run at the top
~~~~~~~~~~~~~~~~~~

A make run of either level with the steps, and sign-off. The release
run's own figures were read again with the rule report on its
5_2_route.odb and 6_final.odb (37.9 um, 1,659 pieces, 171.8 um, both). The
crossing path's recovery was not tried.

Channel
-------

==========================================  ============  ==========  ========  ==========
trial                                       trunk wire    nets        pieces    taken
                                            below M5                  < 1 um
==========================================  ============  ==========  ========  ==========
release 1.2, routed and after ECO           40.4 um       23          1,954     
                                                                      264.3 um
C1, clock gates by row, routed              32.5 um       19          1,882     yes, with
                                                                      244.4 um  the ECO's
                                                                                setup step
C1, after its ECO                           32.5 um       19          1,882     
                                                                      244.4 um
C2, one trunk per row, routed               60.4 um       35          1,967     no
                                                                      275.4 um
C3, the top's supply-row move               no guide      \-          \-        no effect
                                            moved
==========================================  ============  ==========  ========  ==========

C1: clock gates by row
~~~~~~~~~~~~~~~~~~~~~~

The octave decimator's eight window gates gate registers that are
interleaved over x 43 to 114 um and y 13 to 32 um, so the centres of their
registers all lie near (72, 23.8) um. flow/gate_rows.tcl now moves each
clock gate that gates 24 registers or more, before the tree is built, to
the centre of its registers, in a cell row of its own: clear of the
supply wires of the horizontal trunk layer by 0.6 um, and 1.2 um (two
global-route cells) from any other gate whose registers overlap its own in
x. Larger trees choose first. After the tree, each gate's root buffer
abuts the gate on the east, so the gate's output net joins two pins
0.04 um apart, and both are held through the clock-pin steps. The step
found 25 gates; the window gates went to rows at y 18.90, 20.25, 21.60,
24.03, 25.38, 26.73, 29.43 and 30.78 um, and the octave interpolator's
chain and pair gates likewise::

  clock gate u_octave_decimator/g_window\[0\].u_window_gate.u_icg: 128 registers, at (68.796, 24.030)
  clock gate u_octave_decimator/g_window\[7\].u_window_gate.u_icg: 128 registers, at (71.442, 30.780)
  clock gates placed by row: 25 of 25
  clock gate roots abutted: 25

From the tree on, the flow ran as in release 1.2. The guide lift had
less to do (16 segments, 62.7 um, in 7 nets, against 38 segments, 168.7 um,
in 11 nets), and the routed channel read 32.5 um in 19 nets, its longest
piece 4.4 um on the root of window 7 (M4 at y 23.66 um, x 59.1 to 63.6 um),
where that trunk comes down from its gate's row to the level buffers that
the tree put just above the M6 supply pair at y 22.5 to 23.2 um. Its ECO
kept the trunk wires (32.5 um after it).

=====================  ==============  ==============
slack, ps              release 1.2     C1
=====================  ==============  ==============
tree, SS setup         -9.7            -3.1
tree, FF hold          +3.2            -1.7
global route, SS       -1.6            +0.7
setup after repair
routed, SS setup       +4.8            -14.4
routed, FF hold        -9.3            -13.0
after ECO, SS setup    +5.8            -13.3
after ECO, FF hold     +3.9            +3.2
=====================  ==============  ==============

C1 missed setup on 17 partition input paths (in_data to in_data_q), each
with two HB4xp67 hold cells and a BUFx2 input buffer. Between the global
route's estimate and extraction, the capture registers' clock moved 16 ps
earlier against the reference register (-18.4 ps to -34.0 ps at SS), where
release 1.2's moved the other way::

  in_data[21] (in)                          851.4
  hold2455/Y (HB4xp67_ASAP7_75t_R)   132.7   984.1
  input2055/Y (BUFx2_ASAP7_75t_L)     40.8  1024.9
  hold2456/Y (HB4xp67_ASAP7_75t_R)   119.7  1144.6
  clock network delay (propagated)   267.9  (launch reference 297.7)
                                     -14.4   slack (VIOLATED)

The ECO repaired hold only, so setup stayed at -13.3 ps. The ECO now
repairs setup before hold on the extracted parasitics (flow/route.tcl,
START=eco), without pin swaps, buffer removal or cloning, since it reroutes
only the nets of new and resized cells, and make runs it on a setup miss
at SS too. On copies of C1's routed channel it swapped the threshold flavour of
the input buffers, and the hold repair that follows inserted 58 hold
buffers each time:

==================================  ==============  ==============
ECO on C1's routed channel          C1b, 2 ps       C1c, 5 ps
                                    setup margin    setup margin
==================================  ==============  ==============
threshold swaps                     17              23
SS setup after the setup repair     +3.0 ps         +5.0 ps
SS setup after the ECO              +0.8 ps         +1.6 ps
FF hold after the ECO               +3.9 ps         +4.0 ps
trunk wire below M5 after the ECO   32.5 um         32.5 um
==================================  ==============  ==============

The flow takes the 5 ps margin of the global route's setup repair. The
hold repair and the reroute of the new cells' nets give back 3.4 ps, so
the channel's setup margin is thinner than release 1.2's +5.8 ps, and its
worst path is still an in_data input path (in_data[47], +1.6 ps).

C2: one trunk per row
~~~~~~~~~~~~~~~~~~~~~

A guide cannot name a track: the detailed router takes a guide as the
cells it covers, 0.57 um or nine M6 tracks high. The nearest form of
"one track per trunk along a row" that guides can give is one trunk per
global-route row. ``separate_trunk_rows`` (flow/guide_move.tcl, switched on
by TRUNK_ROWS for flow/route.tcl; the flow does not use it) takes the M6
trunk segments longest first, keeps a segment in its row where no other
trunk net runs over its span, and otherwise moves it to the nearest row
within four, on the side of its net's pins, that is clear of other trunks
and has a free track, with M5 bridges at its ends. From release 1.2's
global route (START=detail) it found 282 of 615 segments sharing a row,
moved 198 and left 84::

  trunk rows: 615 segments on M6, 282 sharing a row with another trunk, 198 moved, 84 left

The detailed route ended with 0 violations and 60.4 um of trunk wire in
35 nets (M4 29 pieces, M3 8, M2 2), against 40.4 um. The bridges add
vertical pieces at every moved segment's ends, and the longest pieces now
lie at the octave interpolator's chain and pair gates (3.8 and 3.6 um).
The step raises the figure and is left out.

C3: the top's supply-row move in the channel
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The top's step (above) moves a trunk guide whose row has no M6 track
clear of a supply strap by the strap's own spacing. On release 1.2's global
route of the channel it moves 2 via guides of one net; on C1's it moved
none, and no trunk pin of a clock buffer lies in such a row::

  trunk guides moved off supply rows: 0 guides in 0 nets, 0 without a clear row nearby
  pins in supply rows: 0

The channel's M6 pairs (0.672 um with their gap) never cover a whole
0.57 um row, so its pieces beside the pairs have another cause, and no
route ran for this trial.

What is left in the channel
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Of C1's 32.5 um, most pieces lie within 1 um north of an M6 supply pair
(y 23.1 to 23.7 um and 17.7 to 18.7 um). The trunk pins are not denser
there than elsewhere: 172 of the channel's 861 trunk pins lie under an M6
supply wire or within one cell row of it after the tree (148 under or
north, 24 south), and 174 after the straight-stack step (90 and 84), about
38 per cell row of that band, against 24 to 59 in each other row within
2.2 um. The step moves pins from under a pair to the row south of it, and
adds none near the pairs. The cause of the pieces north of the pairs was
not read.
