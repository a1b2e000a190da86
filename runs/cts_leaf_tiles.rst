Clock leaf nets in tiles
========================

Top sign-off 1 found one clock pin at 73.3 ps at TT (limit 60), on
clknet_4_14__leaf_clk_dsp_regs with 21 registers over 51 x 32 um of the
east strip. The leaf split of ``flow/cts.tcl`` missed it twice: it took only
nets named clknet_leaf_*, while the tree builder names the leaves of some
branches clknet_N_M__leaf_*, and it bounded a group in x only, which suits
the channel's 33 um height but not the top's 220 um.

The split now takes every net named clknet_*leaf_* and groups its
registers in square tiles of 20 um, cut by count above 30. It was run on a
copy of the top's placed database of routing run 5 (build/route_diag/cts_test),
through the clock tree stage only:

=================================  =================  ===================
figure after the tree              top routing run 5  tiles, on the copy
=================================  =================  ===================
leaf nets split, buffers added     11, 11             25, 48
widest leaf net                    129.2 x 38.6 um    20.1 x 17.3 um
slow setup                         +102.7 ps          +90.9 ps
fast hold                          +5.0 ps            +4.4 ps
=================================  =================  ===================

The change reaches the channel too, whose clknet_N_M__leaf_* nets were left
whole in channel routing run 3 (its worst clock pin, 37.9 ps, was on one of
24 um). Neither level has been routed with it yet.
