Channel clock tree: balance and placement of the upper levels
=============================================================

Channel sign-off 4 read 77 ps of clock skew, against 46 ps before the leaf
split, and 0.62% of VSS drop at two level-3 buffers. Hold at FF missed by
6.3 ps into the octave decimator's register file, whose clock arrived late.

Each variant below ran flow/cts.tcl up to its repair on the same placed
channel (the placement of the first make signoff from an empty build), and
read the registers' clock arrival at the slow corner with placement
parasitics. Latencies are in ps.

=======================================  ======  ======  ======  ======  ==========
variant                                  p1      median  p95     max     SRAM clock
=======================================  ======  ======  ======  ======  ==========
tree of sign-off 4, with the leaf split  273.9   310.0   350.5   369.7   311 to 385
same tree without the split              270.6   300.0   316.6   339.7   291 to 332
balanced levels, no split                260.9   288.5   302.4   309.6   270 to 311
balanced levels and the split            261.4   297.9   330.4   338.6   279 to 348
the same, leaf buffers moved to the
nearest parent of their tree             253.4   297.0   337.5   352.3   not read
=======================================  ======  ======  ======  ======  ==========

The widest leaf net without the split spans 137 to 142 um of a lane's rows,
and 20 um with it. The split hangs each new leaf buffer on its leaf's parent
net, so that net reaches every tile, and this costs about 30 ps of spread.
Moving the leaf buffers to the nearest parent of the same tree, with at
most 1.2 times the mean load, made the spread larger, and was dropped.

The flow now builds the tree with -balance_levels, clusters of 24 sinks
within 20 um, and the split, which spreads the registers over 77 ps from p1
to max against 96 ps before. In the same script, every buffer that drives
other buffers moves 3 um clear of a macro's halo (15 to 17 buffers in the
channel), so that no upper level stands on a row end that a halo cuts.

Not checked here: skew and drop on the routed channel, which come from its
sign-off.

Correction. -balance_levels is obsolete in this OpenROAD: each tree built
with it logs CTS-0132 and is the same as without it (runs/cts_top_ports_1.rst).
The rows named "balanced levels" differ from the others in their clustering
(24 sinks within 20 um, against 15 um), which is what moved the spread. The
flow no longer gives the flag.
