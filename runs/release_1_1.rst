Release 1.1: one make signoff of the release commit, hand-off and release bars
==============================================================================

Release 1.1 is commit 27bfbc3, whose flow scripts and constraints are those
of 03214aa (the commits between them change records and documents, and one
flow change that was made and reverted). In a fresh clone of that commit,
with build/ a link to a new empty folder under /var/cache, these ran one
after the other from 11:48 to 14:59, without a stop:

1. ``make signoff`` (11:48 to 13:54);
2. ``make DESIGN=bwl_channel handoff``, then ``make DESIGN=bwl_top handoff``
   (13:54 to 14:00);
3. ``signoff run signoff/<level>.toml --record`` and ``signoff run
   signoff/<level>.toml --release`` for both levels, four runs side by side
   at 3 cores each, each with its own --out (14:00 to 14:59).

A trial on copies of this run's channel databases ran beside it at 6
threads (runs/trunk_wire_4.rst); it shares no file with the run. The flow
steps that are new against release 1.0 are the straight stacks and abutted
chains at both levels, the guide move in the channel and the partition's
least input delay of 40 ps (runs/trunk_wire_3.rst).

Stages
------

=============  ======  ======  ======  =======  =====  ==========
level          synth   placed  tree    routed   ECO    GDS and
                                                       views
=============  ======  ======  ======  =======  =====  ==========
bwl_channel    11:49   11:52   11:54   12:16    12:35  12:37
bwl_top        12:38   12:44   12:45   13:06    13:26  13:28
=============  ======  ======  ======  =======  =====  ==========

The channel's tree stage placed 263 trunk-fed input pins clear of fixed
metal and abutted 7 chains of 15 buffers, and after its third pass left no
trunk input pin without a straight stack. Its route stage lifted 44 trunk
guide segments (226.9 um) in 10 nets and moved one to a free track. Its
ECO added 49 hold buffers and routed at the first try (release 1.0's
stopped once with DRT-1231 and routed at the second).

The top's tree stage moved 248 clock buffers off the reserved stripes,
abutted 173 chains of 560 buffers (the leaf padding), cleared 163 pins and
left no trunk input pin without a straight stack. Its route stage lifted 49
guide segments (259.3 um) in 16 nets and moved 13 to free tracks, and its
ECO added 6 slew and wire buffers and 56 hold buffers. Both detailed routes
and both ECO routes ended with 0 violations.

Verdicts of the make run
------------------------

The make run ended with ``make signoff: failed: make rules``, as in
release 1.0. Its sign-off lines::

  SIGNOFF PASS bwl_channel: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

  OPEN  ir           0 of 2 items passed, 606 s
  OPEN  drc          3 of 4 items passed, 901 s
  SIGNOFF OPEN bwl_top (not signed off): 28 passed; open: ir, drc; not applicable: frozen, antenna, rebuilt, faults

The two open items are the rows of signoff/pending that start with
``tool:``, tried again with signoff 1.6d. The drop analysis reads 3.1359%
on VDD and 2.9683% on VSS at u_channel3 (197.586, 175.881 and 175.497),
and DRC reads 1,828 M4.W.3 markers on the partition's SRAM pins (1,857 in
release 1.0).

Of the own checks, scan shift (4 channel chains and 20 top chains, 0
errors), four-state on the RTL and the routed netlists (4,509 clk_dsp
cycles, no unknown control output), strap drop (0.096% at u_channel0 VDD),
nested pins (5,402 of 5,402 lone M4.W.3 edges on SRAM pins) and flat timing
pass. The rule report fails on trunk wire at both levels::

  clock trunk wire below M5/M6 (um), 181 nets                74.2      0  FAIL
  clock trunk wire below M6/M7 (um), 470 nets                23.7      0  FAIL

Flat timing and the partition's input budget
--------------------------------------------

``make flat-timing`` passes in both modes at both corners::

  mode   corner parasitics clocks        setup (ps)     TNS (ps)    hold (ps)
  func   slow   SPEF       propagated          15.0          0.0         19.5
  func   fast   SPEF       propagated         333.0          0.0          4.2
  shift  slow   SPEF       propagated         130.6          0.0         19.5
  shift  fast   SPEF       propagated         474.0          0.0          4.3

The worst hold path across a partition boundary meets by 19.5 ps at SS and
8.3 ps at FF (u_channel0 to gen_lane[0].u_bypass_select/limiter_word[87] in
the top), in both modes. The partition's constraints take 40 ps as the least
input delay, derived from release 1.0's flat timing (45.3 ps at FF, less
5 ps). The same script with
BOUNDARY=1, run by hand on this build after the make run, gives the real
earliest data at the partitions' inputs::

  boundary slow: earliest data at a partition input 61.6 ps after the partition's mean register clock
  boundary fast: earliest data at a partition input 37.5 ps after the partition's mean register clock

At FF the least is in_data of u_channel1 (37.5 ps) and of u_channel0 (38.7
ps), up to 2.5 ps earlier than the budget assumes. Flat hold through those pins still meets, because every path
through a partition boundary has at least 8.3 ps at FF, but the budget is
not a bound for this top. The next partition build should take the least of
this run less a margin, or the top should hold its launch to the budget.

Release bars
------------

The release runs (``--release``, 14:00 to 14:59)::

  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS bwl_channel: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

  FAIL  ir           0 of 2 items passed, 927 s
          fail drop/VDD: 3.1359 % (at most 2.5), 22 mV at u_channel3 (197.586, 175.881) [open: tool: ...]
          fail drop/VSS: 2.9683 % (at most 2.5), 20.8 mV at u_channel3 (197.586, 175.497) [open: tool: ...]
  FAIL  drc          3 of 4 items passed, 3491 s
          fail rule/M4.W.3: 1828 of 'M4 vertical width may not be an even integer multiple of its minimum width' ...
  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF FAIL bwl_top (not signed off): 28 passed; failed: ir, drc; not applicable: frozen, antenna, rebuilt, faults

The channel is signed off under the release bars. The top fails on exactly
the two rows of signoff/pending that start with ``tool:``, and their
stand-ins pass (``make strap-drop`` 0.096%, ``make nested-pins`` 5,402 of
5,402 edges on SRAM pins). The record items of both levels compared with
release 1.0's runs/signoff.csv pass, within the specification's tolerance.

The record runs (``--record``) gave ``SIGNOFF PASS bwl_channel: 28
passed`` and ``SIGNOFF OPEN bwl_top (not signed off): 27 passed; open: ir,
drc``, and rewrote runs/signoff.csv with this run's figures: the channel's
setup slack 1.032 to 12.678 ps, hold slack 3.378 to 4.189 ps, cell area
5,609.2 to 5,594.6 um2, power 54.673 to 54.637 mW and wire length 166,050
to 165,417 um, and the top's setup slack 61.8 to 45.1 ps, hold slack 9.39
to 9.82 ps, cell area 3,605.5 to 3,587.5 um2, power 299.295 to 298.68 mW
and wire length 343,269 to 343,808 um.

Figures against release 1.0
---------------------------

Release 1.0's figures are those of runs/release_1_0.rst. The rule report
figures before the ECO are from scripts/rule_report.tcl on each level's
5_2_route.odb of this build, run by hand after the make run.

==================================  ===============  ===============
figure                              release 1.0      release 1.1
==================================  ===============  ===============
channel: setup at SS, hold at FF    +1.0, +3.4 ps    +12.7, +4.2 ps
channel: skew, port skew            71, 31.9 ps      63, 35.4 ps
channel: clock-pin slew (TT)        35.9 ps          27.7 ps
channel: IR drop                    0.35%            0.35%
channel: placed cells, cell area    38,218, 5,609    38,075, 5,595
                                    um2              um2
channel: power (estimate)           54.7 mW          54.6 mW
top: setup at SS, hold at FF        +61.8, +9.4 ps   +45.1, +9.8 ps
top: skew, port skew                51, 27.6 ps      44, 23.2 ps
top: clock-pin slew (TT)            26.9 ps          31.3 ps
top: mean clk_dsp arrival at the    401 ps           394 ps
port registers, SS
top: IR drop (tool row)             3.14% / 2.97%    3.14% / 2.97%
top: DRC markers (tool row)         1,857 M4.W.3     1,828 M4.W.3
top: placed cells, cell area        23,665, 3,605    23,555, 3,588
                                    um2              um2
top: power (estimate)               299.3 mW         298.7 mW
top: coverage, mutants              98.5%, 97.3%;    98.5%, 97.3%;
                                    96.7%, 85%       96.7%, 85%
flat: func SS setup, hold           +13.2, +13.2 ps  +15.0, +19.5 ps
flat: func FF setup, hold           +331.8, +3.4 ps  +333.0, +4.2 ps
flat: shift FF hold                 +4.7 ps          +4.3 ps
trunk wire, channel, before ECO     94.4 um          54.1 um
  (pin access, between; nets)       (36.1, 58.3;     (16.8, 37.3;
                                    36)              25)
trunk wire, channel, after ECO      100.2 um         74.2 um
  (pin access, between; nets)       (34.9, 65.3;     (26.2, 48.0;
                                    44)              40)
trunk pieces under 1 um, channel    2,013, 324.8 um  1,966, 275.7 um
trunk wire, top, before ECO         94.7 um          22.8 um
  (pin access, between; nets)       (64.6, 30.1)     (10.9, 12.0; 13)
trunk wire, top, after ECO          92.4 um          23.7 um
  (pin access, between; nets)       (65.0, 27.4;     (11.5, 12.2;
                                    62)              14)
trunk pieces under 1 um, top        2,304, 410.6 um  1,581, 163.1 um
strap drop                          0.096%           0.096%
==================================  ===============  ===============

The top's port skew is the worst corner's (FF); at SS it is 19.9 ps, and
the hold of its port paths meets as above, so the figures of
runs/cts_top_ports_1.rst still hold with the chains abutted. Setup at the
top fell from +61.8 to +45.1 ps at SS; its worst path was not read in this
run.

What is left of the trunk wire
------------------------------

In the channel, the ECO adds 20.1 um in 15 nets: it takes the wires off
every net within 2 um of a new or resized cell, trunk nets among them, and
routes them again without the guide lift. The longest piece left is 10.0
um on clknet_0_u_octave_decimator/g_window[0].u_window_gate.gated_clk, an
M4 run beside its M6 guide where signal wire holds the M6 tracks
(runs/trunk_wire_3.rst). At the top 23.7 um remain in 14 nets, the longest
2.8 um; 11.5 um is pin access and 12.2 um lies between cells, on M5, M4
and M3.

Hand-off
--------

``make DESIGN=bwl_channel handoff`` and ``make DESIGN=bwl_top handoff``
each wrote all 13 views of the level and its manifest, and then ended with
``handoff: the rule report fails`` (exit 2), as in release 1.0. The
manifests are committed as runs/handoff_bwl_channel_1_1.txt and
runs/handoff_bwl_top_1_1.txt (scripts/handoff_list.py), with the SHA-256 of
each view. The top's functional models give clk_dsp a clock-tree path of
125 to 416 ps at SS, 95 to 326 ps at TT and 79 to 275 ps at FF (rising
edge), and clk_reg 109 to 128, 82 to 97 and 67 to 80 ps
(doc/integration.rst). The routed pictures in runs/ are of this run's
databases.
