Release 1.0: one make signoff of the release commit, hand-off and release bars
==============================================================================

Release 1.0 is commit 4cd657f. In a fresh clone of that commit, with
build/ a link to a new empty folder under /var/cache, these ran one after
the other from 02:12 to 06:39, without a stop:

1. ``make signoff`` (02:12 to 05:22);
2. ``make DESIGN=bwl_channel handoff``, then ``make DESIGN=bwl_top handoff``;
3. ``signoff run signoff/<level>.toml --record`` and ``signoff run
   signoff/<level>.toml --release`` for both levels, four runs side by side
   at 3 cores each, each with its own --out.

The tool takes --record and --release only in runs of their own: given
together, both levels stopped at once with ``SIGNOFF ERROR: CI and
releases compare figures with the record; write it in a run of your own``,
and the four runs above followed on the same build.

An earlier start at dc82d91 was stopped in the channel's routing, since its
hand-off manifest gave no checksums; the manifest script was changed
(4cd657f) and the run started again in a new clone with a new empty folder.
Trials for release 1.1 ran beside this run, on copies, at 6 threads
(runs/trunk_wire_3.rst), so its stages took longer than in the fifth make
signoff; they share no file with it.

Stages
------

=============  ======  ======  ======  =======  =====  ==========
level          synth   placed  tree    routed   ECO    GDS and
                                                       views
=============  ======  ======  ======  =======  =====  ==========
bwl_channel    02:13   02:16   02:18   02:46    03:32  03:35
bwl_top        03:36   03:41   03:43   04:09    04:33  04:35
=============  ======  ======  ======  =======  =====  ==========

The channel's sign-off ended at 03:42 and the top's at 05:07; the own
checks followed until 05:22. The channel's ECO stopped once with DRT-1231
at u_octave_interpolator/pair_sum[48]$_DFF_P_ and routed at the second
try, as in every make run since the second. The top's tree stage logged 303
clock buffers moved off the reserved stripes and 4 trunk input pins left
under a stripe, its route stage 190 trunk guide segments lifted and 60
moved to free tracks, and its ECO 8 slew and wire buffers and 67 hold
buffers.

Verdicts of the make run
------------------------

The make run ended with ``make signoff: failed: make rules``, as the fifth
did. Its sign-off lines::

  SIGNOFF PASS bwl_channel: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

  OPEN  ir           0 of 2 items passed, 1520 s
  OPEN  drc          3 of 4 items passed, 1924 s
  SIGNOFF OPEN bwl_top (not signed off): 28 passed; open: ir, drc; not applicable: frozen, antenna, rebuilt, faults

Of the own checks, scan shift (4 channel chains and 20 top chains, 0
errors), four-state on the RTL and the routed netlists (4,509 clk_dsp
cycles, no unknown control output), strap drop (0.096% at u_channel0 VDD),
nested pins (5,402 of 5,402 lone M4.W.3 edges on SRAM pins) and flat timing
pass. The rule report fails on trunk wire at both levels (below).

Release bars
------------

The release runs (``--release``, 05:31 to 06:39)::

  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS bwl_channel: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

  FAIL  ir           0 of 2 items passed, 1407 s
          fail drop/VDD: 3.138 % (at most 2.5), 22 mV at u_channel3 (197.586, 175.881) [open: tool: ...]
          fail drop/VSS: 2.9703 % (at most 2.5), 20.8 mV at u_channel3 (197.586, 175.497) [open: tool: ...]
  FAIL  drc          3 of 4 items passed, 4048 s
          fail rule/M4.W.3: 1857 of 'M4 vertical width may not be an even integer multiple of its minimum width' ...
  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF FAIL bwl_top (not signed off): 28 passed; failed: ir, drc; not applicable: frozen, antenna, rebuilt, faults

The channel is signed off under the release bars. The top cannot pass
while items are open: it fails on exactly the two rows of signoff/pending
that start with ``tool:``, IR drop (the drop analysis puts each
partition's current on one node at the middle of each of its M6 pins;
design review F1 quotes this run's files) and DRC (M4.W.3 on the
partition's SRAM pins, which the top's check sees without the pins). Their
stand-ins pass: ``make strap-drop`` reads 0.096% and ``make nested-pins``
finds 5,402 of 5,402 such edges on SRAM pins. The rule report's trunk-wire
miss is the project's own check and not a sign-off item.

The record runs (``--record``) gave ``SIGNOFF PASS bwl_channel: 28 passed``
and ``SIGNOFF OPEN bwl_top (not signed off): 27 passed; open: ir, drc``,
record not applicable in a record run, and rewrote runs/signoff.csv. Its
earlier rows came from older record runs (channel sign-off 6, top routing
8); the rows that moved are the channel's hold slack (3.391 to 3.378 ps)
and wire length (166,048 to 166,050 um), and the top's setup slack (56.4
to 61.8 ps), hold slack (9.95 to 9.39 ps), cell area (3,615.7 to 3,605.5
um2), power (299.288 to 299.295 mW) and wire length (343,202 to 343,269
um). Each new row equals the fifth make signoff's figure.

Figures against the fifth make signoff
---------------------------------------

Both runs used the same flow at 8 threads; the only files changed between
them are the rule report (which now prints the pieces it leaves out) and
the hand-off manifest script, and neither feeds a stage. Every figure
below is equal to the digit.

==================================  ===============  ===============
figure                              fifth make       release 1.0
                                    signoff
==================================  ===============  ===============
channel: setup at SS, hold at FF    +1.0, +3.4 ps    +1.0, +3.4 ps
channel: skew, port skew            71, 31.9 ps      71, 31.9 ps
channel: clock-pin slew (TT)        35.9 ps          35.9 ps
channel: IR drop                    0.35%            0.35%
channel: placed cells, cell area    38,218, 5,609    38,218, 5,609
                                    um2              um2
channel: power (estimate)           54.7 mW          54.7 mW
top: setup at SS, hold at FF        +61.8, +9.4 ps   +61.8, +9.4 ps
top: skew, port skew                51, 27.6 ps      51, 27.6 ps
top: clock-pin slew (TT)            26.9 ps          26.9 ps
top: mean clk_dsp arrival, SS       401 ps           401 ps
top: IR drop (tool row)             3.14% / 2.97%    3.14% / 2.97%
top: DRC markers (tool row)         1,857 M4.W.3     1,857 M4.W.3
top: placed cells, cell area        23,665, 3,605    23,665, 3,605
                                    um2              um2
top: power (estimate)               299.3 mW         299.3 mW
top: coverage, mutants              98.5%, 97.3%;    98.5%, 97.3%;
                                    96.7%, 85%       96.7%, 85%
flat: func SS setup, hold           +13.2, +13.2 ps  +13.2, +13.2 ps
flat: func FF setup, hold           +331.8, +3.4 ps  +331.8, +3.4 ps
flat: shift SS, FF hold             +13.2, +4.7 ps   +13.2, +4.7 ps
trunk wire, channel                 100.2 um         100.2 um
trunk wire, top                     92.4 um          92.4 um
strap drop                          0.096%           0.096%
==================================  ===============  ===============

The rule report of this run also prints the trunk pieces it leaves out,
those under 1 um on the lower layers, which the plan counts as pin access
and via landings: 2,013 pieces of 324.8 um in the channel and 2,304 pieces
of 410.6 um at the top, beside 100.2 um and 92.4 um of counted wire.

Hand-off
--------

``make DESIGN=bwl_channel handoff`` and ``make DESIGN=bwl_top handoff``
each wrote all 13 views of the level and its manifest, and then ended with
``handoff: the rule report fails`` (exit 2), since the rule report, which
is one of the views, fails on trunk wire. The manifests are committed as
runs/handoff_bwl_channel_1_0.txt and runs/handoff_bwl_top_1_0.txt; they
were written by scripts/handoff_list.py, name commit 4cd657f without local
changes and the final database of each level, and give the SHA-256 of each
view:

* filled GDS (191.0 MB at the top, with the four partitions), LEF abstract
  (obstructions on M1 to M8 except the reserved M7 stripes and the
  north-east keep-out, which stay open), Liberty of the func and shift
  modes at SS, TT and FF (six files), netlist, SPEF, the SDC of each mode,
  and the rule report.

The top's functional models give clk_dsp a clock-tree path of 127 to 429
ps at SS, 97 to 336 ps at TT and 80 to 283 ps at FF (rising edge), and
clk_reg 110 to 128, 84 to 98 and 69 to 81 ps, as the fifth make signoff's
models did (doc/integration.rst). The routed pictures in runs/ are of this
run's databases.
