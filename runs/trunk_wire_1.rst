Clock-trunk wire below its layers
=================================

The product rule allows no clock-trunk wire below the trunk layers (M5 and
M6 in the partition, M6 and M7 at the top). The rule report counts every
piece of 1 um or more on a lower layer, in nets that drive only buffers,
inverters, clock gates and the clock pins of hardened blocks. Since the
leaf split, such nets include each parent of the split leaf buffers.

Attempts
--------

=============================================  ===========  ==========================
attempt                                        channel      where
=============================================  ===========  ==========================
none (routing run 2)                           235.6 um     channel routing run 2
1. trunk guides lifted to the clock layers     77.3 um      channel routing run 3
   before detailed routing                     (85.0 after
                                               its ECO)
2. partition clock pin on M6, tree with        84.2 um      first make signoff from an
   24-sink clusters                            (34.8 pin    empty build, channel
                                               access,      before its ECO
                                               49.4 between
                                               cells)
3. guides of via cells without a pin of the    82.0 um      a copy of that channel's
   net lifted too, and via guides down from    (32.8 and    global route, detailed
   the clock layers only at ends with a pin    49.2)        route with 6 threads
4. lifted guides moved to free tracks, as at   55.8 um      a copy of the third make
   the top (runs/trunk_wire_2.rst); not taken  (16.1 and    signoff's global route,
   into the channel's flow, since setup at SS  39.7),       3 threads
   went from +2.0 ps to -4.1 ps                against 94.4
                                               before that
                                               run's ECO
=============================================  ===========  ==========================

The third attempt changed almost nothing, so the guides are not what puts the
wire there. Reading the longest net of the copy (clknet_3_2_0_clk_dsp_regs,
13.4 um, 23 leaf buffers) shows why. Its low pieces are jogs of about 1 um on
M3 and M4 right beside the input pins of leaf buffers, for example 1.05 um of
M4 at y 23.15 um next to the pin of clkbuf_leaf_15_clk_dsp_regs_split1 at
y 22.68 um. The router comes down from M5 or M6 where a via fits and runs the
rest of the way below, since the M5 track over the pin is taken. Such a jog
does not overlap the pin's own shape, so the report counts it as wire between
cells. Its cause is pin access all the same.

The flow therefore keeps the guide lift of the first attempt. The third
attempt was not taken into the flow. The next attempt is at placement: each
clock buffer that a trunk net drives is to stand where a free M5 track runs
over its input pin, clear of the supply straps, so that the via stack can go
straight down.

What limits the channel
-----------------------

The setup paths that the fourth attempt broke are the channel's input
ports. In the trial's final report (flow/finish.tcl before its ECO, on the
copy) the five worst SS setup paths all run from in_data to the in_data_q
registers, with the worst at -4.1 ps: in_data[37] through hold2530
(HB4xp67, 128.0 ps), input2072 and hold2531 (HB4xp67, 109.5 ps), so the
path carries 237 ps of hold delay for the fast corner's input budget. Its
capture register is clocked at 234.5 ps of network delay there, against
239.0 ps in the fifth make signoff's final report, and the other in_data_q
registers at the top of the list about 4.4 ps earlier as well (240.5
against 244.9 ps for in_data_q[55]). The guide move changed the routes of
the leaf-level trunk nets that feed these registers, and with them the
capture clock. In the make run these paths keep +1.9 ps after the ECO in
the flow's report and +1.0 ps in sign-off.

A fifth attempt in the channel would therefore have to hold the latency of
the in_data_q registers while their trunk nets move, or win back setup on
these paths with a hold cell of less delay at SS; neither has been tried.
