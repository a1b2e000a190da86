Clock-trunk wire: the cause of the channel's window-gate pieces
===============================================================

runs/trunk_wire_5.rst left the channel's longest trunk pieces, on the roots
of the octave decimator's window gates, without a cause: the root of window
0 laid M4 beside a guide row with nine free M6 tracks. This record reads
the wires of those roots in two routed channels, the full build of commit
2b21f14 (build/flow/bwl_channel/5_2_route.odb, with the per-track guide
move) and the release 1.2 run (commit 7339e5e, runs/release_1_2.rst, with
release 1.1's guide move), with odb queries of each net's wire and of the
supply wires near it. No route ran for this record.

Where the roots start
---------------------

Placement and clock tree are the same in both builds. The eight window
gates' ICG cells stand together at x 76.4 to 80.2 um, y 21.6 to 23.8 um,
and each gate's root buffer (clkbuf_0_..._u_window_gate.gated_clk) stands
beside its gate, at x 74.5 to 80.6 um, y 21.6 to 23.5 um. Each root drives
eight BUFx12 spread over x 54 to 93 um and y 21 to 31 um (window 0: x 54.4,
56.3, 59.9, 61.8, 85.3, 85.3, 87.8 and 93.2 um). So eight trunks leave one
spot, most of them westward, at the height of the M6 supply pair at y
22.509 to 22.797 um (VSS) and 22.893 to 23.181 um (VDD).

The trunk rule
--------------

The tree gives each trunk net a non-default rule (CTS_NDR_*), which on M6
is 32 nm wide with 64 nm spacing. M6 tracks lie 64 nm apart and its default
spacing is 32 nm, so a trunk wire on M6 blocks both neighbouring tracks for
the next trunk: two trunks in parallel need 128 nm between their tracks.

The wires in the row
--------------------

In the release 1.2 run's detailed route, the roots of windows 0, 2, 6 and 7
run west on M6 in the band y 23.376 to 23.824 um, just above the VDD
strap (pieces of 0.5 um and more, x in um)::

  window 6   M6 y 23.440   x 53.0 to 67.7
  window 7   M6 y 23.632   x 53.7 to 65.0
             M4 y 23.868   x 65.0 to 66.2
             M6 y 23.696   x 66.2 to 69.2
             M6 y 23.376   x 69.2 to 84.0
  window 0   M4 y 23.676   x 61.9 to 65.1
             M6 y 23.568   x 65.1 to 78.6
             M6 y 23.760   x 78.6 to 84.3
  window 2   M6 y 23.824   x 53.2 to 67.0 and 68.1 to 75.1

West of x 65 um the row carries windows 6, 7 and 2 at 192 nm from each
other. Window 0 comes from the east on the track at y 23.568 um, 64 nm from
window 7's track there, and window 7 takes that track from x 65.0 um
westward; window 0 cannot go on beside it on M6, and the router lays its
last 3.2 um on M4 below. Window 7 changes its M6 track three times along
the row; each change between parallel trunks on one layer needs a vertical
piece, and M5 at that point carries a supply pair (VSS x 65.532 to 65.748
um, VDD x 65.856 to 66.072 um; the pairs repeat every 2.7 um), so that
piece goes on M4 too (1.2 um). Window 0's piece is the longest of the
rule report's 23 nets in that route (3.2 um), and window 7's root is among
the five longest (2.4 um).

The 2b21f14 build shows the same pattern: windows 6, 7 and 2 at y 23.440,
23.632 and 23.824 um west of x 65 um, and window 0 on M6 at y 23.568 um
from x 78.6 to 65.3 um, then on M4 at y 23.292 to 23.676 um for 10.3 um in
three pieces; window 2 on M4 for 2.4 um at x 74.7 to 77.1 um where window 7
holds the track beside its own.

Cause
-----

The trunks leave one spot in one row, and their order across the row
changes along it: a trunk that has to pass another one's track, or take a
track that another takes further on, goes below M5 to do it. A free track
for each guide segment (attempt 2 of runs/trunk_wire_5.rst) did not hold a
net to one track along the row, which is consistent with its higher figure
(57.5 um). This is read from the wires; no route has tested it.

Steps that follow from it, neither of them run: give each trunk net one
M6 track for its whole run through a row, two pitches from the next trunk
and in the order in which the trunks' branches leave the row; or place the
window gates, or their root buffers, by window in different rows between
the supply pairs, so that their trunks do not share a row.
