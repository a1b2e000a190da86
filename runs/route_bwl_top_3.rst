Top routing, runs 3 to 5
========================

These runs took the top from its floorplan to GDS for the first time, on
the new scan chains and reserved stripes, with the clock drivers at the
ports and the trunk guides on M6 and M7.

Early starts
------------

While the channel was routed, the top was placed from the abstract of the
channel's placed database (``BLOCK_SOURCE=placed``). Its placement passed
the floorplan check (three clk_dsp chains of 1,318, 1,318 and 1,317 flops,
1,785 of 6,878 M7 tracks reserved), but its clock tree is of no use: the
placed abstract gives the partition an unbuffered clock net with 966 ps of
insertion delay at SS, and the tree builder balanced the top's registers to
it with 142 delay buffers, so they were clocked at 3.8 ns::

  cts slow: setup wns -2070.5 ps tns -478063.8 ps, hold wns -2549.0 ps

A top's tree needs the routed partition's views. Run 3 therefore used the
views of the routed channel before its hold ECO. After the tree its slack
was +16.3 ps at SS and +5.1 ps hold at FF, and the global route of
``flow/route.tcl`` (with the clock drivers at the ports, below) converged.
The partition clock pins, which top route 2 saw go from 154 to 194 ps to
764 to 1,580 ps when the trunk detoured, stay where the tree put them:

=============  ==================  =====================
pin at FF      after the tree      after global route
=============  ==================  =====================
u_channel0     102.3 ps            87.5 ps
u_channel1     92.0 ps             83.5 ps
u_channel2     102.8 ps            89.8 ps
u_channel3     114.0 ps            94.2 ps
=============  ==================  =====================

The tree's figures are with placement parasitics and the SDC's BUFx2 on the
port, the global route's with the new port buffer. The trunk nets of run 3
had 743 um of global-route guides below M6, which the guide lift moved to
M6 and M7. Run 3 was stopped during detailed routing once the channel's
final views were ready.

Clock drivers at the ports
--------------------------

The tree builder puts each root buffer at the centre of its sinks, and the
database of top route 2 had clkbuf_0_clk_dsp at y 106 um and the delay
buffer at y 62 um, with the port at the south edge. The SDC drives the port
with a BUFx2, which then carried about 170 um of wire. Before global
routing, ``flow/bwl_top.route.tcl`` now places a BUFx12 beside each clock
port and moves every load of the port net behind it.

Run 4: shorts at the partition clock pins
-----------------------------------------

Run 4 started from the floorplan with the views of channel routing run 3
after its ECO. After the tree the slack was +102.7 ps at SS and +5.0 ps
hold at FF, and after global route and repair +38.9 ps and +1.6 ps.
Detailed routing then stayed at four violations from its 10th iteration::

  violation type: Short
          srcs: obstruction:  net:clknet_1_0_0_clk_dsp
          bbox = (197.5570, 26.6240) - (197.6300, 26.6560) on Layer M6

The global router took the nets into the partitions' clk_dsp pins on M7
with a via stack down to the pin, which is on M5 just inside the partition.
The top blocks M6 over each partition, since the partition routes on M6 and
its abstract leaves M6 open, so every via from the pin up to M6 lay in the
blockage. The run was stopped. The routed channel has no M6 shape within
0.9 um of its south edge near the clock pin (its first M6 strap starts at
0.909 um), so the top's route step now opens a window of 3 x 0.6 um in the
blockage over each partition's clock pin.

Run 5
-----

Run 5 is ``make DESIGN=bwl_top place check final gds`` on 8 threads with
the window, from the same placement and tree as run 4. Detailed routing
ended clean in 26.7 min, and the flow's hold ECO ran because the routed top
missed hold by 0.8 ps at FF. As in channel routing run 3, its full reroute
moved other paths::

  extracted fast: setup wns 310.1 ps tns 0.0 ps, hold wns -0.8 ps
  [INFO RSZ-0032] Inserted 55 hold buffers.
  final fast: setup wns 315.9 ps tns 0.0 ps, hold wns -2.7 ps tns -5.1 ps
  Startpoint: gen_lane[2].u_deskew/zero_word[70]$_DFF_P_
  Endpoint: gen_lane[2].u_deskew/zero_word[73]$_DFF_P_

==============================  ============  ============  ============
figure                          run 3         run 4         run 5
==============================  ============  ============  ============
channel views                   before ECO    final         final
after tree, slow setup          +16.3 ps      +102.7 ps     +102.7 ps
after tree, fast hold           +5.1 ps       +5.0 ps       +5.0 ps
hold buffers of the tree        n/a           1,320         1,320
global route, slow setup        -8.7 ps       +32.7 ps      +32.7 ps
after repair and full reroute   +11.0 ps      +38.9 ps      +38.9 ps
  (fast hold)                   -8.5 ps       +1.6 ps       +1.6 ps
trunk guides lifted             172 (792 um)  108 (634 um)  108 (634 um)
detailed route                  stopped       4 shorts      0, 26.7 min
routed, slow setup              n/a           n/a           +32.0 ps
routed, fast hold               n/a           n/a           -0.8 ps
after the hold ECO              n/a           n/a           +76.1 ps, -2.7 ps
utilization                     n/a           56.98%        56.98%
==============================  ============  ============  ============

The worst setup path at global route is the one the design review named
(L3), from a lane's deskew cycle register through the sample shifter to the
output register, and it has 38.9 ps to spare after repair and 76.1 ps in
the final database, so it needs no RTL change. The GDS was streamed with
the partition's GDS, and ``flow/gds.py`` now accepts the SRAMs that a
block's GDS brings as empty cells, as it does the level's own.
