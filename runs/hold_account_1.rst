Cell account and hold causes of release 1.3
============================================

Release 1.3 (commit 574f7e7, whose flow and RTL are those of 0efa154) was
built again with ``make signoff`` from an empty build folder on a new
machine. Both levels came out as recorded: channel SIGNOFF PASS with setup
+0.33 ps at SS and hold +3.98 ps at FF, 38,435 placed cells and 54.83 mW;
top SIGNOFF OPEN on its two tool rows with setup +68.0 ps and hold +4.7 ps;
``make rules`` failed on trunk wire, 32.5 um in the channel and 8.4 um at
the top. Every figure below is from that build's databases, read by ``make
account`` (scripts/account.py with scripts/cell_account.tcl) and ``make
hold-classes`` (scripts/hold_classes.tcl).

Cell account
------------

Placed cells are counted as sign-off counts them: every instance but macros,
taps and fill. The counts at synthesis and at the end equal sign-off's
``synth_cells`` and ``placed_cells``.

Channel, one of four:

=================  =========  ======  ======  ======  ======  ======
class              synthesis  placed  tree    global  ECO     final
                                              route
=================  =========  ======  ======  ======  ======  ======
placed cells       34,942     35,044  38,252  38,377  38,435  38,435
flops              5,298      5,298   5,298   5,298   5,298   5,298
clock gates        34         34      34      34      34      34
clock buffers      0          0       641     641     641     641
hold cells         0          0       2,568   2,678   2,736   2,736
repair buffers     0          1,420   1,419   1,434   1,434   1,434
logic              29,602     28,017  28,017  28,017  28,017  28,017
tie cells          8          275     275     275     275     275
=================  =========  ======  ======  ======  ======  ======

Top:

=================  =========  ======  ======  ======  ======
class              synthesis  placed  tree    global  final
                                              route
=================  =========  ======  ======  ======  ======
placed cells       16,920     20,473  23,248  23,498  23,498
flops              4,114      4,114   4,114   4,114   4,114
clock buffers      0          0       615     617     617
hold cells         0          0       2,160   2,228   2,228
repair buffers     0          4,552   4,552   4,732   4,732
logic              12,798     11,282  11,282  11,282  11,282
tie cells          8          525     525     525     525
=================  =========  ======  ======  ======  ======

The block holds 4 x 38,435 + 23,498 = 177,238 placed cells. Hold cells are
4 x 2,736 + 2,228 = 13,172 of them, not the 8,500 that the tree stage's
log lines suggest: in the channel, repair_timing reported "Inserted 1502
hold buffers" where the database holds 2,568 new HB4xp67 cells. Every hold
cell is HB4xp67_ASAP7_75t_R, the kit's largest delay cell.

Power by group is sign-off's (workload activity, TT, extracted parasitics),
in mW:

=====================  =======  =======
group                  channel  top
=====================  =======  =======
clock tree             3.84     6.22
registers              4.65     6.80
combinational logic    3.49     6.20
macros                 42.85    279.69
total                  54.83    298.91
leakage, in the above  0.91     1.06
=====================  =======  =======

The top's macros are its eight SRAMs and the four partitions.

The top's sign-off was OPEN on its two tool rows again with signoff 1.6d:
IR drop 3.15% at u_channel3 and 1,857 M4.W.3 markers.

Hold endpoints by class
-----------------------

``make hold-classes`` reads the tree stage's database before hold repair
(4_1_cts.odb) at FF alone, with placement parasitics, and classes every
endpoint whose hold slack is below the level's margin by launch and capture.

Channel, margin 5 ps (1,484 endpoints):

==============  =========  ==============  =============
class           endpoints  lacks, mean ps  lacks, max ps
==============  =========  ==============  =============
shift           973        13.1            53.9
sram_in         325        32.0            59.7
port_in         142        31.9            36.8
diff_gates      22         6.1             7.6
gated_free      16         19.6            26.2
free_free       6          8.8             12.0
==============  =========  ==============  =============

Top, margin 12 ps (943 endpoints):

==============  =========  ==============  =============
class           endpoints  lacks, mean ps  lacks, max ps
==============  =========  ==============  =============
port_in         340        56.6            68.7
sram_in         299        21.3            34.9
partition_out   177        19.3            32.2
free_free       65         17.0            26.5
shift           62         20.0            48.7
==============  =========  ==============  =============

No path into a partition (partition_in) lacks hold at the top.

Causes
------

Shift paths. Scan stitching runs after global placement, before the tree,
and orders each chain by location. The tree's leaf nets then cut the chains
at 3,851 of the channel's 5,294 hops. A hop within a leaf never lacks hold;
a hop between two leaves does when the capture leaf is late.

SRAM inputs. The SRAM models ask for 50 ps of hold on every input. The flow
hangs each SRAM's clock buffer on the net that feeds the leaf buffer of its
nearest register, and at FF the SRAMs took their clock 38 to 85 ps after
the registers that write them. Their input setup slack at SS was 184 to
614 ps, and their output hold slack at FF 143 to 212 ps.

Input ports. The input delay counts from the register that sign-off finds
at the mean arrival. In the channel the in_data registers sit at the west
edge, at the far end of long level-3 clock nets (46 to 73 fF), and took
their clock about 40 ps after that register at FF, and the 5% derates on
some 200 ps of unshared latency add about 20 ps more. Each in_data path
lacked 35 to 46 ps at FF. Hold repair pads with one cell type, HB4xp67
(38 ps at FF, about 115 ps at SS), so each path took two, and the in_data
paths set the channel's setup slack at SS: in_data_q[21] read -14.4 ps
before the ECO with two HB4xp67 of 132.7 and 119.7 ps.

At the top the ADC capture registers stand in the west strip and take
their clock 0 to 22 ps after the mean at FF, after the leaf padding. The
top's registers see about 300 ps of latency at FF, since the top balances
them to the partitions' own insertion delay, and the derates on it are
about 30 ps, so each ADC path lacks 41 to 57 ps.

Partition outputs. The lanes' limiter words capture the partitions'
out_data on the top's clock, which arrives later than the partition's own
launch in its Liberty view.

Top hold margin. The top repairs to 12 ps everywhere, because flat timing
read 7 ps less hold across the partition boundary than the top did on the
partition's Liberty. That margin applied to every one of the top's paths.

What was changed
----------------

- flow/scan_reorder.tcl, after the tree: each chain keeps its flops and its
  first and last flop, and the flops of one leaf net follow each other.
  Channel: leaf changes along the chains 3,851 to 678. Top: 1,526 to 292,
  and 429 scan buffers left without a load were removed (repair_design then
  added 182 in 126 long nets).
- flow/cts.tcl: each SRAM's clock buffer hangs two tree levels above the
  leaf buffer's input net.
- flow/hold_trim.tcl, after each hold repair: every delay cell steps down
  to HB3, HB2 or HB1 while the hold slack through it and through its driver
  keeps the margin at both corners and its setup slack stays at 5 ps.
- constraints/bwl_top.flow.sdc and flow/bwl_top.mk: the top repairs to
  5 ps, and the boundary paths (into the partitions' clock pins, and the
  652 registers that partition outputs reach) carry 15 ps of hold
  uncertainty in place of 8.
- flow/vt_recover.tcl, in finish.tcl: SLVT and LVT cells with setup slack
  go to RVT on the routed database, in rounds by slack, and any swap whose
  pins then read below 15 ps of setup slack is taken back. The kit's
  flavours of a cell differ only in their implant layers, so no wire moves.

Trials at the tree stage
------------------------

Each trial reran the tree stage on release 1.3's placed database of the
level (the top with release 1.3's routed channel views).

======================================  ==========  =========  ========  ========
channel                                 endpoints   hold       setup SS  hold FF
                                        below 5 ps  cells      ps        ps
======================================  ==========  =========  ========  ========
release 1.3                             1,484       2,568      -3.1      -1.7
scan reorder, SRAMs two levels up       not read    571        +7.2      +4.7
the same, nearest-neighbour order       357         625        +5.5      +4.8
and hold trim (405 cells smaller)       357         625        +5.5      +4.3
======================================  ==========  =========  ========  ========

With these the classes of the channel are shift 176, port_in 145,
gated_free 16, diff_gates 13 and free_free 7, and no SRAM input lacks hold.
With the trim, in_data_q[40] read +47.3 ps of setup at SS at the tree stage,
through an HB3xp67 and an HB4xp67 (83.4 and 110.6 ps); at global route of
the trial without trim it read +14.6 ps through two HB4xp67.

================================================  =========  ============
top                                               hold       leaf padding
                                                  cells      buffers
================================================  =========  ============
release 1.3, margin 12 ps                         2,160      292
scan reorder, SRAMs two levels up, trim           1,581      217
and margin 5 ps with the boundary uncertainty     1,274      217
================================================  =========  ============

The top's classes are then port_in 322 (lacking 41.3 ps on average),
partition_out 299 (14.3 ps, at 15 ps of uncertainty), sram_in 61, free_free
60 and shift 26. A hold report into u_channel1 and one from it into a
limiter word both read 15 ps of clock uncertainty.

Tried and left out
------------------

- Channel input registers on leaves of their own, fed from the net above
  their leaf's parent: the new buffers sat at the west edge at the end of a
  long level-2 wire (88.7 ps at FF), so the registers gained nothing against
  the register at the mean, which moved as well. Hold cells 658 against 625,
  setup at SS -11.0 ps against +5.5 ps.
- Channel leaf padding (CLOCK_PAD_BELOW_PS = 25, as at the top): 483 pad
  buffers and 597 hold cells against none and 625.
- Top ADC capture leaves two levels up: hold cells 1,207 with 411 pad
  buffers; with the padding told to leave them alone, 869 hold cells with
  368 pad buffers, but the capture registers then came 24 to 99 ps before
  the mean at SS, beyond sign-off's 45.5 ps for registers at ports. One
  level up: 1,219 hold cells and 199 pad buffers, the capture registers
  35.5 ps before to 11.5 ps after the mean at SS.
- Top capture leaves of the partition outputs two levels up, with the ADC
  leaves one level up: 1,942 delay cells and setup at SS +6.5 ps, since the
  limiter words then launch early into the lanes' logic.

Threshold recovery trial
------------------------

On release 1.3's channel database before its ECO, with its SPEF, a first
version that tried each cell alone ran past 13 minutes and was stopped. The
rounds of flow/vt_recover.tcl took 71 to 81 s and swapped 4,461 of 10,184
candidates (3,311 SLVT and 1,150 LVT to RVT); the worst setup path stayed
at -14.4 ps at SS and hold at FF rose from -13.0 to -6.1 ps. After the
swaps OpenSTA's worst-slack figure read -1,114.6 ps at SS where every path
report read -14.4 ps; after ``sta::arrivals_invalid`` it read -14.4 ps, so
both new steps end with it.

Not done
--------

The top's ADC and partition-output classes keep most of the top's hold
cells. Both come from the top's latency of about 300 ps at FF, which the
partitions' own insertion delay sets, and from where the tree reaches the
west strip. The channel's level-3 clock nets are long (46 to 73 fF at
slews of 53 to 93 ps at SS) and give leaf stages of 64 to 117 ps; a tree
with shorter upper nets was not tried.

Two more findings of the account, for the synthesis step:

- Every SRAM write-mask bit had a tie cell of its own (266 in the channel,
  512 at the top). Placement now keeps one per SRAM (commit 105c81a); on
  release 1.3's channel netlist it removed 263 and passed the floorplan
  check. It has not been through routing or sign-off yet.
- The channel's placed netlist has 5,103 inverters. 3,549 of them take a
  flop's QN, and 1,621 of those drive nothing but other flops' D pins: the
  QN-only scan flop (SDFHx1) costs an inverter between two pipeline stages.
  At the top, 2,367 of 2,862 inverters take a flop's QN, and 10 feed only D
  pins. Nothing was changed for these.

Input port buffers merged into delay cells, tried and left out: after the
channel's tree and trim (with one tie per SRAM), 131 of the input ports
drove a BUFx2 port buffer next to a delay cell. With the buffer removed
(remove_buffers, one instance at a time) and the delay cell stepped up to
keep the margin, 121 of them read short of the margin even as HB4xp67, and
setup at SS fell from +13.3 to -58.4 ps, the delay cells now driving the
ports' wires themselves. The step is not in the flow.
