Top clock tree: registers at ports and the mean arrival
=======================================================

Top sign-off 2 read 78.6 ps of port skew at SS (the specification's limit is
5% of the period, 45.5 ps): the adc capture registers in the 10 um west
strip were clocked up to 79 ps after the mean arrival of the top's clk_dsp
registers. Hold repair then put four delay cells on each adc_data input,
and those inputs missed setup by up to 10.9 ps.

The earlier records put this on -balance_levels. That was wrong: every
tree built with the flag logs "[WARNING CTS-0132] -balance_levels is
obsolete", and the trial below with and without it gave the same database
(equal checksums of 4_1_cts.odb). The channel's lower spread in
runs/cts_balance_1.rst came with the clustering change that those variants
carried (24 sinks within 20 um, against 15 um), not with the flag, which the
flow no longer gives.

Each variant ran flow/cts.tcl up to its first saved database (tree, leaf
split, SRAM buffers, legalization) on the placed top of the first make
signoff, with the routed channel's views, and read the clock arrival at
the clock pin of each top clk_dsp register at SS with placement parasitics
(clk_reg registers and the partitions left out). Times in ps.

================================  ======  ======  ======  ====================
variant                           mean    min     max     capture registers,
                                                          worst off the mean
================================  ======  ======  ======  ====================
tree of top sign-off 2            457.5   385.0   537.7   80.2
same, without -balance_levels     457.5   385.0   537.7   80.2 (same database)
-no_obstruction_aware             457.4   402.1   512.6   55.2
the same, and leaf padding        489.3   474.2   512.6   23.2
================================  ======  ======  ======  ====================

Where the time goes. The latest capture register's clock runs from the
root buffer at (220, 107) south to (197, 7), west along the south margin to
(141, 24), north to (127, 62), through a wire repeater at (38, 62) to its
leaf buffer at (5, 138): ten stages. The leaf buffer's input arrives at 461
ps, about 70 ps after the leaves of the lanes' east registers. Built
without obstruction awareness, the tree may cross the partitions (on M7,
the one layer above them) and the capture leaves arrive 25 ps earlier; the
root and upper levels stay as they were.

Leaf padding (flow/clock_pad.tcl) then delays the early leaves: in each of
three rounds, one BUFx12 goes ahead of every leaf whose registers arrive on
average more than 12.5 ps before the target, which is the latest leaf's
mean less 25 ps. A net of the upper tree that also clocks registers gives
those registers a leaf buffer of their own. The partitions' clock pins get
one buffer for each whole 25 ps that the mean moved. The trial added 295
buffers (one ahead of the partitions), and the registers' spread went from
153 ps to 38 ps.

The flow now builds the top's tree with -no_obstruction_aware
(CTS_EXTRA_ARGS) and pads its leaves to 25 ps below the latest
(CLOCK_PAD_BELOW_PS); the channel's tree is unchanged.

The whole clock-tree stage with these settings and a hold margin of 12 ps
(flow/cts.tcl through its repairs, on the same placed top) ended at +46.1 ps
of setup at SS and +11.9 ps of hold at FF with placement parasitics, and
1,912 hold buffers. The tree stage of the first make signoff, with the old
tree and a 5 ps margin, ended at -7.8 ps and +5.0 ps, with 1,810.

Not read here: the routed figures, which come from the next make signoff,
and the clock power of the added buffers.
