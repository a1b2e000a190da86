Release 1.2: one make signoff of the release commit, hand-off and release bars
==============================================================================

Release 1.2 is commit 7339e5e. In a fresh clone of that commit, with
build/ a link to a new empty folder under /var/cache, these ran on one
build folder, the make run without a stop:

1. ``make signoff`` (03:01 to 08:34);
2. for the channel, while the make run built the top: ``signoff run
   signoff/bwl_channel.toml --release`` (05:27 to 05:50), ``--record``
   (05:57 to 06:21) and ``make DESIGN=bwl_channel handoff`` (05:57 to
   06:05), each reading only the channel's final files, which the make run
   had finished at 05:01 and did not write again;
3. for the top, once its GDS was written at 07:06 and while the make run
   signed it off and ran the own checks: ``make DESIGN=bwl_top handoff``
   (07:08 to 07:22; its manifest reads "with local changes", which is
   runs/signoff.csv as the channel's record run had rewritten it, and no
   input of the views), ``signoff run signoff/bwl_top.toml --release`` (from
   07:07 to 09:10) from a second clone of the same commit whose build/
   links to the same build folder, so that the record run's rewrite of
   runs/signoff.csv could not reach the release run's comparison, and
   ``--record`` (from 07:07 in the first clone). The record run was
   stopped at 07:33 by a watchdog when the free memory fell to 817 MB
   with three sign-off runs of the top going, and ran again alone
   from 08:05 to 09:25, after the make run's top sign-off.

Each ``signoff run`` had its own --out, with 6 cores for the channel's
and 4 for the top's. The hand-off and sign-off runs went beside the make
run to shorten the release run, each reading only the final
files of a level that the make run had finished; the order differs from
release 1.1's, where every run followed the make run. Commit 7339e5e differs from release 1.1 (27bfbc3) in flow
scripts, constraints, the sign-off configuration's least input delay and
records: the ECO keeps fixed trunk wires (runs/trunk_wire_5.rst), the
partition's least input delay is 10 ps and flat timing fails when the
top's earliest arrival at a partition input falls below it
(runs/input_budget_1.rst, runs/input_budget_2.rst), and the four flat runs
go side by side. The RTL is release 1.0's.

Stages
------

=============  ======  ======  ======  =======  =====  ==========
level          synth   placed  tree    routed   ECO    GDS and
                                                       views
=============  ======  ======  ======  =======  =====  ==========
bwl_channel    03:03   03:10   03:15   04:12    04:56  05:01
bwl_top        05:02   05:14   05:17   06:10    07:03  07:06
=============  ======  ======  ======  =======  =====  ==========

The channel's detailed route took 53 minutes (6 h 8 min of CPU time at 8
threads); in release 1.1 the channel went from its tree to its routed
database in 22 minutes, and the build of 2b21f14 took 45 from global to
detailed route. The top's detailed route and ECO ran beside the channel's
sign-off runs and took 49 and 53 minutes.

The channel's tree stage inserted 1,979 hold buffers and its global-route
repair 84 (2,102 and 86 in the build of 2b21f14 at 30 ps, runs/
input_budget_1.rst), abutted 7 chains of 15 buffers and left one trunk
input pin without a straight stack after its second pass. Its route stage
lifted 38 trunk guide segments (168.7 um) in 11 nets and moved one to a
free track. Its ECO added 71 hold buffers, kept the wires of 88 trunk nets
near them, and routed at the first try with 0 violations.

The top's tree stage moved 265 clock buffers off the reserved stripes,
abutted 185 chains of 667 buffers (the leaf padding; release 1.1: 173
chains of 560), cleared 147 pins, left no trunk input pin without a
straight stack, and inserted 2,107 hold buffers; its global-route repair
added 92. Its tree has 559 trunk nets, against 470 in release 1.1. Its
route stage lifted 65 guide segments (344.3 um) in 23 nets and moved 14 to
free tracks. Its ECO added 60 hold buffers, kept the wires of 152 trunk
nets near its 70 new cells, and routed at the first try with 0 violations
(5,997 after its first pass). Both detailed routes and both ECO routes
ended with 0 violations. Flow figures at the end: channel setup +5.9 ps
at SS and hold +3.9 ps at FF, top +31.8 and +7.4 ps.

Verdicts of the make run
------------------------

The make run ended with ``make signoff: failed: make rules``, as in
releases 1.0 and 1.1. Its sign-off lines::

  SIGNOFF PASS bwl_channel: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

  OPEN  ir           0 of 2 items passed, 2422 s
  OPEN  drc          3 of 4 items passed, 3108 s
  SIGNOFF OPEN bwl_top (not signed off): 28 passed; open: ir, drc; not applicable: frozen, antenna, rebuilt, faults

The two open items are the rows of signoff/pending that start with
``tool:``, tried again with signoff 1.6d. The drop analysis reads 3.1371%
on VDD and 2.9696% on VSS at u_channel3 (197.586, 175.881 and 175.497),
and DRC reads 1,857 M4.W.3 markers on the partition's SRAM pins (1,828 in
release 1.1, 1,857 in release 1.0).

Of the own checks, scan shift (4 channel chains and 20 top chains of 4,108
scan flops, 0 errors), four-state on the RTL and the routed netlists,
strap drop (0.096% at u_channel0 VDD), nested pins (5,402 of 5,402 lone
M4.W.3 edges on SRAM pins) and flat timing pass. The rule report fails on
trunk wire at both levels::

  clock trunk wire below M5/M6 (um), 181 nets                40.4      0  FAIL
  clock trunk wire below M6/M7 (um), 559 nets                37.9      0  FAIL

The make run took 5 h 33 min, against 2 h 6 min in release 1.1, with the
hand-off and sign-off runs beside it.

Channel: sign-off and release bars
----------------------------------

The make run's channel sign-off (channel sign-off 12) read ``SIGNOFF PASS
bwl_channel: 29 passed; not applicable: frozen, antenna, rebuilt, levels,
faults``, with setup +5.8 ps at SS (func), hold +3.9 ps at FF, 38,199
placed cells, 5,607.2 um2 of cells, 54.66 mW, skew 62.7 ps, port skew
31.2 ps, clock-pin slew 27.4 ps at TT and 0.35% of IR drop. The release
run gave the same verdict (``SIGNOFF PASS bwl_channel: 29 passed``, record
18 of 18 against release 1.1's runs/signoff.csv).

The channel's worst setup paths at SS now run from its inputs:
coef_wdata[2] and in_data[63] each pass two HB4xp67 hold cells (119.6 and
120.9 ps, 123.0 and 114.4 ps at SS) on the way from the pin to their first
register, and meet by 5.9 ps in the flow's final report. That is the cost
of the 10 ps budget: release 1.1's channel met by 12.7 ps at SS. Hold at
FF is +3.9 ps against +4.2 ps.

Flat timing and the partition's input budget
--------------------------------------------

``make flat-timing`` ran its four runs side by side and passed in both
modes at both corners::

  mode   corner parasitics clocks        setup (ps)     TNS (ps)    hold (ps)
  func   slow   SPEF       propagated          24.2          0.0         12.8
  func   fast   SPEF       propagated         331.8          0.0          3.9
  shift  slow   SPEF       propagated          31.8          0.0         19.5
  shift  fast   SPEF       propagated         405.1          0.0          5.4

  boundary slow: earliest data at a partition input 43.7 ps after the partition's mean register clock, budget 10.0 ps (constraints/bwl_channel.func.sdc), margin 33.7 ps
  boundary fast: earliest data at a partition input 19.2 ps after the partition's mean register clock, budget 10.0 ps (constraints/bwl_channel.func.sdc), margin 9.2 ps
  boundary slow: earliest data at a partition input 39.0 ps after the partition's mean register clock, budget 10.0 ps (constraints/bwl_channel.shift.sdc), margin 29.0 ps
  boundary fast: earliest data at a partition input 11.4 ps after the partition's mean register clock, budget 10.0 ps (constraints/bwl_channel.shift.sdc), margin 1.4 ps

The least is u_channel0's in_data in both modes at FF (19.2 ps in func,
11.4 ps in shift, where the partition's mean register clock is 7.8 ps
later), then its coef_wdata (16.3 ps in shift) and coef_addr (17.4 ps).
The bound holds, but its margin is 1.4 ps, not the 10.1 ps that the build
of 2b21f14 left against 10 ps: the top's earliest arrival fell again, from
20.1 to 11.4 ps in shift at FF. The least arrival has fallen with each
lower budget (37.5, 20.1 and now 11.4 ps), so it follows what the
partition's timing views allow, and this top's launch into the
partition's input pins is not held to the budget by anything but this
check. Which part of the fall lies in the top's tree and which in the
partition's model was not read.

Top: sign-off and release bars
------------------------------

The make run's top sign-off (top sign-off 9) read ``SIGNOFF OPEN bwl_top
(not signed off): 28 passed; open: ir, drc``, with setup +31.8 ps at SS
(release 1.1: +45.1 ps), hold +7.4 ps at FF (+9.8 ps), 23,681 placed
cells, 3,617.7 um2 of cells, 299.5 mW, skew 40.1 ps, port skew 20.2 ps,
clock-pin slew 28.1 ps at TT and a mean clk_dsp arrival of 400 ps at SS at
its port registers (394 ps in release 1.1); coverage 98.5% of lines and
97.3% of branches, mutants 96.7% and 85% of the control mutants, as
before. The worst top setup path of this run was not read.

The release run (``--release``, 07:07 to 09:10)::

  FAIL  ir           0 of 2 items passed, 2440 s
          fail drop/VDD: 3.1371 % (at most 2.5), 22 mV at u_channel3 (197.586, 175.881) [open: tool: ...]
          fail drop/VSS: 2.9696 % (at most 2.5), 20.8 mV at u_channel3 (197.586, 175.497) [open: tool: ...]
  FAIL  drc          3 of 4 items passed, 7330 s
          fail rule/M4.W.3: 1857 of 'M4 vertical width may not be an even integer multiple of its minimum width' ...
  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF FAIL bwl_top (not signed off): 28 passed; failed: ir, drc; not applicable: frozen, antenna, rebuilt, faults

The top fails the release bars on exactly the two rows of signoff/pending
that start with ``tool:``, and their stand-ins pass (``make strap-drop``
0.096%, ``make nested-pins`` 5,402 of 5,402 edges on SRAM pins). Its
record items against release 1.1's runs/signoff.csv pass.

The record runs (``--record``) gave ``SIGNOFF PASS bwl_channel: 28
passed`` (05:57 to 06:21) and ``SIGNOFF OPEN bwl_top (not signed off): 27
passed; open: ir, drc`` (08:05 to 09:25), and rewrote runs/signoff.csv
with this run's figures: the channel's setup slack 12.678 to 5.844 ps,
hold slack 4.189 to 3.882 ps, cell area 5,594.6 to 5,607.2 um2, power
54.637 to 54.659 mW and wire length 165,417 to 166,431 um, and the top's
setup slack 45.1 to 31.8 ps, hold slack 9.82 to 7.39 ps, cell area 3,587.5
to 3,617.7 um2, power 298.68 to 299.50 mW and wire length 343,808 to
343,165 um.

Trunk wire
----------

From scripts/rule_report.tcl on each level's 5_2_route.odb (before the ECO)
and 6_final.odb (after it), run by hand on this build:

==================================  ===============  ===============
figure                              release 1.1      release 1.2
==================================  ===============  ===============
channel, before the ECO             54.1 um, 25      40.4 um, 23
                                    nets             nets
channel, after the ECO              74.2 um, 40      40.4 um, 23
                                    nets             nets
  (pin access, between cells)       (26.2, 48.0)     (16.6, 23.9)
channel, pieces under 1 um          1,966, 275.7 um  1,954, 264.3 um
top, before the ECO                 22.8 um, 13      37.9 um, 13
                                    nets             nets
top, after the ECO                  23.7 um, 14      37.9 um, 13
                                    nets             nets
  (pin access, between cells)       (11.5, 12.2)     (11.3, 26.6)
top, pieces under 1 um              1,581, 163.1 um  1,659, 171.8 um
==================================  ===============  ===============

In the channel the ECO added no trunk wire. The longest piece left is 3.2
um of M4 on the root of the octave decimator's window 0, where the window
gates' trunks cross in one M6 row (runs/trunk_wire_6.rst). The lower
figure before the ECO comes with a different detailed route (the partition's
hold cells changed with the budget); which of its wires changed was not
read.

At the top the ECO added no trunk wire either, but the detailed route left
37.9 um against 22.8 um in release 1.1. 16.0 um of it lie on one net,
clknet_3_7_1_clk_dsp_regs, which drives eleven clock buffers at x 311 to
419 um, y 158 to 197 um: M4 runs of 4.0, 4.0 and 6.3 um at y 195.7 to 195.8
um between x 366 and 384 um, joined by M5 pieces. They lie right under
the top's M6 supply pair there (VSS at y 195.309 to 195.597 um, VDD at
195.693 to 195.981 um), where M6 has no track; why the route took that
row, and why the guide move did not move its guide, was not read. The rest are short pieces of 3.5 um and less in 12
nets.

Hand-off
--------

``make DESIGN=bwl_channel handoff`` and ``make DESIGN=bwl_top handoff``
each wrote all 13 views of the level and its manifest, and then ended with
``handoff: the rule report fails`` (exit 2), as in releases 1.0 and 1.1.
The manifests are committed as runs/handoff_bwl_channel_1_2.txt and
runs/handoff_bwl_top_1_2.txt (scripts/handoff_list.py). The top's
functional models give clk_dsp a clock-tree path of only 146.8 to 154.6 ps
at SS, 111.9 to 119.2 ps at TT and 91.8 to 98.7 ps at FF (rising edge),
where release 1.1's gave 125 to 416 ps at SS and sign-off reads a mean
arrival of 400 ps at the port registers; clk_reg reads 108.9 to 128.4,
82.6 to 97.5 and 67.5 to 80.0 ps. Why the model writer gives these clk_dsp
paths was not read; doc/integration.rst says so. The routed pictures in
runs/ are of this run's databases.
