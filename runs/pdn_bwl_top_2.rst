Top power grid, round 2
=======================

Top sign-off 1 failed DRC with 77,732 markers in nine rules and read 7.9% of
static drop in the channels between the partitions. The grid of that run
stacked vias from 1.2 um M9 straps down to the partitions' M6 straps, and
from 1.6 um M8 straps down to the top's M5 straps. A stack leaves a pad on
each layer it passes as wide as the strap above it, and the deck allows at
most 0.64 um across M7 (M7.W.2) and M6 (M6.W.2), so every such stack broke a
rule whatever its cut pitch. In the channels, the top's M5 and M6 straps
had no via up to M8 or M9 at all.

The new grid has M9 pairs of 0.6 um straps with 1.0 um between them, one
pair in each gap between the reserved M7 stripes (5.12 um), and no M8
straps. Every stack runs from an M9 strap down to an M6 strap, the top's own
or a partition's, at a cut pitch of 0.114 um for V8. The M9 metal per unit
width is the same as before (2.4 um in 10.24 um), and each partition strap
now has a stack of each net every 5.12 um instead of every 10.24 um. After
pdngen the stage counts the stacks of both nets in each region around the
partitions, which it takes from their outlines, and stops if one has none.

Grid-stage DRC
--------------

Each grid was judged on a GDS written right after the pdn stage, without
standard cells, with the kit's KLayout deck cut down to its M4 to M9 and V3
to V8 rules (109 rules). The partitions stood in as their own M6 and V5
shapes, so the V5 markers inside them (10,756) come from that reduction and
are left out below. Rules marked * are among the nine that top sign-off 1
failed; the others are rules that stock blocks break too.

=====================  ========================  ==================
rule                   grid of top sign-off 1    new grid
=====================  ========================  ==================
M6.W.2 *               565                       0
M7.W.2 *               1,776                     0
V8.S.1-2 *             0 (pitch 0.114 already)   0
M4 and M5 rules *      0                         0
V7.M8.AUX.2            54                        15
V4.M5.AUX.2            0                         2
=====================  ========================  ==================

The M4 and M5 markers of top sign-off 1 (M4.W.3, M4.S.1, M5.AUX.3 and
others, 53,000 in all) do not appear on the grid alone. They stood on the
top's own M2-to-M5 stacks in the strips and margins, where the channel's
via cell of the same name had given every VIA45 of the top a wider pad
(runs/lvs_bwl_top_1.rst), which flow/gds.py now prevents.

Regions
-------

The stage's own count of stacks that reach M9, on the new grid::

  grid: west strip (9.4 x 219.0 um): M9 vias VDD 82 VSS 82
  grid: east strip (54.5 x 219.0 um): M9 vias VDD 426 VSS 426
  grid: south margin (375.2 x 26.0 um): M9 vias VDD 365 VSS 365
  grid: north margin (375.2 x 25.6 um): M9 vias VDD 365 VSS 365
  grid: channel 1 (375.2 x 11.8 um): M9 vias VDD 146 VSS 146
  grid: channel 2 (375.2 x 11.9 um): M9 vias VDD 146 VSS 146
  grid: channel 3 (375.2 x 11.9 um): M9 vias VDD 146 VSS 146

With the core's M6-to-M9 connection removed the same count reads 0 in all
14 region and net pairs and the stage stops ("grid: 14 region and net pairs
without a via up to M9"), so the check is seen to fail. No supply shape
below M9 lies in the north-east keep-out, and no supply via touches M7
inside a reserved stripe (a query on the pdn-stage database).

Not checked here: DRC with the cells and the routing, and the rules outside
M4 to M9, which the whole sign-off judges.
