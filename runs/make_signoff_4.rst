make signoff, fourth run from an empty build folder
===================================================

``make signoff`` ran once, without a stop, in a fresh clone at commit
8b94c88 with an empty build folder (a link to a new folder under
/var/cache), from 18:24 to about 21:27. This commit is the first to hold
the top's move of lifted trunk guides onto free tracks
(runs/trunk_wire_2.rst, attempt 3) and the ECO stage that pads every new
cell by sta::find_instance. A run started at 16:50 from 8617751 was stopped
at 18:24, during the channel's views, when 8b94c88 was ready; nothing of it
is used here.

=============  ======  ======  ======  =======  =====  ==========
level          synth   placed  tree    routed   ECO    GDS and
                                                       views
=============  ======  ======  ======  =======  =====  ==========
bwl_channel    18:26   18:30   18:32   19:06    19:55  19:59
bwl_top        20:00   20:06   20:08   20:38    20:58  20:59
=============  ======  ======  ======  =======  =====  ==========

The channel came out exactly as in the second and third make signoffs, and
its ECO again stopped once with DRT-1231 at
u_octave_interpolator/pair_sum[48]$_DFF_P_/SI and routed at the second try
(channel sign-off 8, runs/signoff_bwl_channel_8.rst).

The top's route stage logged::

  trunk guides lifted: 331 segments, 1372.0 um, in 112 nets
  trunk guides moved to free tracks: 133 segments in 94 nets, 0 without a free track nearby
  [INFO DRT-0199]   Number of violations = 0.

as the trial on a copy of the third run's global route had. Its finished
database broke the slew limit again (30 violator lines in the ECO's report,
66 in the third run), so the ECO ran, and routed at its first try::

  [INFO RSZ-0034] Found 6 slew violations.
  [INFO RSZ-0037] Found 6 long wires.
  [INFO RSZ-0038] Inserted 12 buffers in 12 nets.
  [INFO RSZ-0032] Inserted 54 hold buffers.
  eco: 66 new cells, 131 nets split, 5079 wires removed
  [INFO DRT-0199]   Number of violations = 0.

==========================  ===============  ===============  ===============
top                         third run,       fourth run,      fourth run,
                            after the ECO    before the ECO   after the ECO
==========================  ===============  ===============  ===============
slow setup                  +56.4 ps         +49.7 ps         +49.0 ps
fast hold                   +10.0 ps         +4.2 ps          +8.9 ps
trunk wire below M6         364.0 um         184.5 um         181.9 um
  (pin access, between)     (139.4, 224.6)   (63.5, 121.0)    (63.0, 119.0)
nets with low pieces        76 of 533        73 of 533        73 of 533
router violations           0                0                0
==========================  ===============  ===============  ===============

Timing is from the flow's own reports with the extracted parasitics; the
trunk figures are from scripts/rule_report.tcl on 5_2_route.odb and
6_final.odb. The sign-off record is signoff_bwl_top_5.rst, and the own
checks are in own_checks_round5.rst.

The longest low pieces left are M5 runs between clock buffers in the east
strip's first site column, under the stripe at x 388.85 to 390.19
(clknet_3_6_1_clk_dsp_regs 24.9 um, clknet_3_7_1_clk_dsp_regs 16.7 um).
Attempt 4 of runs/trunk_wire_2.rst moves those buffers; it was committed
after this run started (1c64ec6) and no make run has used it yet.

The run ended with ``make signoff: failed: make rules``: the channel gave
SIGNOFF PASS, the top SIGNOFF OPEN on its two tool rows only (28 passed,
none failed, the record within tolerance), and of the own checks only the
rule report failed, on trunk wire at both levels. Flat timing passed in
every mode and corner, the first make run to do so.
