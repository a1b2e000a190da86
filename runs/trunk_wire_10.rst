Trunk wire 10: the top's clock trunks routed alone, in pin windows
=================================================================

The make signoff of 295de35 read 16.6 um of clock-trunk wire below M6 in 9
of 149 trunk nets at the top (runs/top_padding_build.rst), against release
1.3's 8.4 um, the best figure. runs/trunk_wire_9.rst read the pieces: M5
or M3 descents from the trunk to a pin where the guide gives M7 (3.93 um
on ``clknet_3_4_1_clk_dsp_regs``, where the M7 tracks were clear, so the
detailed router left its guide for a path with two vias fewer), and M3
joins of 1.1 to 2.0 um between a leaf-split copy of a level-4 buffer and
leaf buffers about 2 um above and below it in its column. Both kinds are
the detailed router taking a lower layer where that is cheaper, which the
guides alone do not stop.

The step
--------

The top's trunk nets are routed alone before the signals
(``route_trunks_in_windows`` in flow/trunk_route.tcl, switched on by the
level setting ``TRUNK_PIN_WINDOW := 0.2`` in flow/bwl_top.mk):

- every other signal net is set aside, as in the earlier trunk-only trial
  (special, without guides);
- M2 to M5 get obstructions over the whole die but for a window round each
  pin of a trunk net, the pin's box grown by 0.2 um on each side (506
  windows, cut into 723 rectangles a layer);
- the detailed router keeps its full layer range, so each pin's via stack
  may jog by a track on the layers between, as it must on this track plan
  (no on-track stack reaches M6 or M7 from M1, runs/trunk_wire_5.rst),
  but a low piece cannot leave its window;
- the obstructions go again, the trunk wires are marked FIXED, and the
  pass stops the run unless its DRC report is empty.

The session then ends, and make routes the signals in a new one
(``START=trunk``). In the first try both detailed routes ran in one
session: the second kept the pin access of the first, in which the set-aside
nets had none, and stopped with DRT-0218 on every signal net.

The DRC report guard (``drc_report_clean``) was run once on
tests/cases/trunk_pass/drc_marker.rpt, a report with one marker, and on a
missing file: it stopped with an error on both, and passed on the trial's
empty report.

In commit a3a1729 the step was set at the top only; commit 6da7a85 sets it
in the channel too, and gives a window to the clock pins of blocks as well
(both below).

The trial
---------

On a copy of the build folder of the make signoff of 295de35, the top was
routed again from that build's global route (5_1_grt.odb) with the flow of
this commit, then finished, given its hold ECO and streamed with the flow's
own scripts. Sign-off ran with ``--only`` on the physical and timing groups
(placement, macros, grid, routing, antenna, power, ir, drc, lvs, corners,
parasitics, slack, clocks, electrical, frozen).

==================================  ====================  ====================
figure                              trial                 make signoff of
                                                          295de35
==================================  ====================  ====================
trunk pass                          10 min at 8 threads,  none
                                    0 violations
signals' detailed route             27 min, 0 violations  0 violations
trunk wire below M6, routed         0.0 um                16.6 um (9 nets)
trunk wire below M6, after the ECO  0.0 um                16.6 um (9 nets)
trunk pieces under 1 um             1,194 (76.7 um)       1,201 (124.0 um)
setup at SS, flow before the ECO    +17.8 ps              +15.4 ps
hold at FF, flow before the ECO     -8.8 ps               -10.1 ps
sign-off setup at SS                +16.8 ps              +15.4 ps
sign-off hold at FF                 +5.3 ps               +4.5 ps
sign-off shift setup at SS          +52.8 ps              +63.0 ps
port skew, clk_dsp at SS            29.2 ps               29.4 ps
clock-pin slew at TT                26.3 ps               26.5 ps
DRC                                 M4.W.3 only, 2,038    M4.W.3 only, 2,038
top IR in sign-off (tool row)       3.12% VDD, 2.96% VSS  3.12% VDD, 2.96% VSS
power, top in all                   294.98 mW             294.98 mW
rule report                         PASS                  fails on trunk wire
==================================  ====================  ====================

Every sign-off group that ran passed but ir and drc, which are open on
their two tool rows alone, as before. The ECO kept all 149 trunk wires
(``trunk wires fixed: 149 of 149``) and routed its 28 new cells to 0
violations.

The trial's top routes its trunks on M6 and M7 alone but for the pieces
inside the windows; the 1,194 pieces under 1 um that the rule report
leaves out are the via stacks' jogs and landings at the pins.

Build of a3a1729 (top only)
---------------------------

``make signoff`` of a3a1729 ran from an empty build folder in a fresh
clone, at 8 threads, beside the trial and later beside the build of
6da7a85, in 2 h 54 min (``real 173m31.7s``). The channel signed off
(SIGNOFF PASS, setup +15.9 ps, hold +4.7 ps). The top's sign-off failed on
its record item alone, with ir and drc open on their tool rows (M4.W.3
only, 1,822 markers): its setup slack at SS was +41.0 ps against the
+19.5 ps recorded from the trial of 295de35, outside the 2% band of
18.2 ps. Flat timing passed in every mode and corner (input-budget margin
28.5 ps func and 13.1 ps shift at FF), and so did every own check but the
rule report.

- The channel, whose flow a3a1729 left unchanged, did not repeat the build
  of 295de35: the placed databases are the same file, the tree's log is
  the same, but after the tree one net, ``clknet_1_0_1_clk_dsp_regs``,
  lists its pins in another order (DEF of 4_1_cts.odb, six lines differ).
  The detailed route follows from it (its second track assignment already
  counts 16,361 against 16,363 vertical wires), and the routed channel
  read 27.8 um of trunk wire below M5 in 15 nets, against 26.4 um. What
  sets the pin order was not found.
- With that channel, the top's tree came out with 176 trunk nets and 76
  padding buffers. Its trunk pass (572 windows) and its signals' route
  both ended with 0 violations, and the rule report read 2.2 um below M6
  after the ECO, in two M2 pieces of 1.1 and 1.2 um along the output pins
  of ``clknet_3_2_1_clk_dsp_regs`` and
  ``clknet_4_10__leaf_clk_dsp_regs_split3``: inside their windows, but a
  window round a wide output pin is more than 1 um long. Flow slack after
  its ECO: setup +41.0 ps at SS, hold +4.0 ps at FF.

The channel's figure moves with its route, so the channel takes the step
too.

The channel's step (6da7a85)
----------------------------

On a copy of the channel's global route of the build of 295de35, the trunk
pass ended with 3 shorts on M4 between the obstructions and
``clknet_sram_u_long_fir_u_coefficients_u_macro``, the clock net of the
long FIR's coefficient SRAM, whose clock pin lies on M4: a3a1729 gave no
window to the pins of blocks, since a partition's clock pin is on a trunk
layer. The DRC guard stopped the run. Commit 6da7a85 gives every pin of a
trunk net a window, blocks' pins included, and sets ``TRUNK_PIN_WINDOW :=
0.2`` in flow/bwl_channel.mk, with M2 to M4 closed (the channel's trunk
layers are M5 and M6).

In the build below, the channel's trunk pass used 853 windows (1,257
rectangles a layer on M2 to M4), took 11 min 28 s at 8 threads, and ended
with 0 violations after 105 in its first iteration; the signals' route
ended with 0 violations.

Build of 6da7a85
----------------

``make signoff`` of 6da7a85 ran from an empty build folder in a fresh
clone, at 8 threads, in 2 h 41 min (``real 161m1.5s``), beside the end of
the build of a3a1729. Sign-off of both levels and our own checks all ran in
that one make.

==============================  ======================  ===================
figure                          this build              make signoff of
                                                        295de35
==============================  ======================  ===================
channel sign-off                SIGNOFF PASS            SIGNOFF PASS
channel setup at SS             +15.9 ps                +14.8 ps
channel hold at FF              +4.3 ps                 +4.8 ps
channel port skew               33.1 ps                 32.0 ps
top sign-off                    OPEN (ir, drc)          OPEN (ir, drc)
top record item                 19 of 19                19 of 19
top setup at SS                 +30.1 ps                +15.4 ps
top hold at FF                  +5.5 ps                 +4.5 ps
top shift setup at SS           +93.5 ps                +63.0 ps
top port skew                   14.6 ps                 29.4 ps
top clock arrival at SS         451.1 ps                455.2 ps
top clock-pin slew at TT        28.5 ps                 26.5 ps
flat setup (func, SS)           +15.9 ps                +15.4 ps
flat hold (func, FF)            +4.3 ps                 +4.5 ps
input-budget margin at FF       50.2 / 34.6 ps          45.4 / 30.0 ps
padding buffers, top            64                      57
clock buffers, top              377                     368
trunk nets, top                 158                     149
trunk wire, top                 0.0 um                  16.6 um (9 nets)
trunk wire, channel             7.7 um (6 nets)         26.4 um (15 nets)
trunk pieces under 1 um         1,852 (164.8 um) /      1,859 (240.9 um) /
(channel / top)                 1,241 (78.9 um)         1,201 (124.0 um)
hold cells, top                 1,340                   1,391
placed cells, channel / top     36,109 / 21,399         36,109 / 21,455
top clock tree power            4.53 mW                 4.47 mW
power, top in all               294.97 mW               294.98 mW
top IR in sign-off (open)       3.12% VDD, 2.96% VSS    3.12% VDD, 2.96% VSS
top own cells (strap-drop)      2.149% VDD, 1.371% VSS  2.149% VDD, 1.371% VSS
top DRC (open, M4.W.3 only)     2,038 markers           2,038 markers
==============================  ======================  ===================

The input-budget margins are func / shift. The top's record item passed
against the rows in runs/signoff.csv, which the routed trial of
runs/trunk_wire_9.rst wrote; the channel's passed 18 of 18. Cell counts
are from ``make account`` on this build. The ECOs kept every trunk wire
(``trunk wires fixed: 186 of 186`` and ``158 of 158``), so the trunk
figures are the same after the detailed route and after the ECO at both
levels.

The top's trunk nets read 0.0 um below M6. The channel's 7.7 um lies in
six M2 and M4 pieces of 1.06 to 1.70 um, all inside the pin windows:
along the output pin of a clock buffer (``clkbuf_leaf_0_clk_dsp``,
the level-3 buffer of the octave decimator's window gate 5) or across the
joined windows of the octave decimator's input clock gates and their
buffers, which stand together at x 56 to 59 um, y 17.9 to 18.3 um. A
window round a pin wider than 0.6 um, or two windows that touch, is more
than 1 um long, which the 0.2 um margin does not bound. No step for these
was tried.

Own checks, round 14
--------------------

All ran inside ``make signoff``: scan shift (both levels), four-state reset
on the RTL and on the routed netlists, strap drop (0.095%), top cell drop
(2.149% VDD, 1.371% VSS, share 2.5%), nested pins (5,402 of 5,402 M4.W.3
edges on SRAM pins), flat timing in every mode and corner: pass. The rule
report passes at the top and fails in the channel on clock-trunk wire
alone (7.7 um); ``make signoff`` therefore ends with
``make signoff: failed: make rules``.

Misses and what was not run
---------------------------

- The channel's trunk wire is 7.7 um, against zero (signoff/pending).
- The top stays OPEN on its two tool rows, ir and drc (signoff/pending);
  signoff 1.6d read them as before.
- The hand-off and ``signoff run --release`` were not run on this build.
- Top mutants 96, 100 and 103 still survive and are not proved
  equivalent.
- What makes one tree net's pin order differ between builds with the same
  placed database was not found.
