Make signoff, fifth run from an empty build folder
==================================================

``make signoff`` ran once, without a stop, in a fresh clone at commit
f9d8de9 with an empty build folder (a link to a new folder under
/var/cache), from 22:36 to 01:19. This commit is the first make run with
the top's trunk buffers moved off the reserved M7 stripes
(runs/trunk_wire_2.rst, attempt 4, flow/clock_pins.tcl). No flow file has
changed since; later commits hold records only.

=============  ======  ======  ======  =======  =====  ==========
level          synth   placed  tree    routed   ECO    GDS and
                                                       views
=============  ======  ======  ======  =======  =====  ==========
bwl_channel    22:37   22:39   22:41   23:05    23:43  23:46
bwl_top        23:46   23:51   23:52   00:13    00:33  00:35
=============  ======  ======  ======  =======  =====  ==========

The times are those of each stage's database in the build folder. The
channel's sign-off ran beside the top's stages and ended at about 00:24;
the top's sign-off and the own checks followed.

The channel came out as in the three make signoffs before, and its ECO
again stopped once with DRT-1231 at
u_octave_interpolator/pair_sum[48]$_DFF_P_/SI and routed at the second try
(channel sign-off 9, runs/signoff_bwl_channel_9.rst).

The top's tree stage logged::

  upper clock buffers moved clear of the macros: 20
  clock buffers moved off the reserved stripes: 303
  trunk input pins under a reserved stripe after legalization: 4

and its route stage::

  trunk guides lifted: 190 segments, 664.0 um, in 60 nets
  trunk guides moved to free tracks: 60 segments in 51 nets, 0 without a free track nearby
  [INFO DRT-0199]   Number of violations = 0.

against 331 segments (1,372.0 um, 112 nets) lifted and 133 moved in the
fourth run: with the buffers off the stripes, the global router lays less
trunk wire below M6 to begin with. The finished database broke the slew
limit at a few pins, so the ECO ran, and routed at its first try::

  [INFO RSZ-0034] Found 6 slew violations.
  [INFO RSZ-0037] Found 2 long wires.
  [INFO RSZ-0038] Inserted 8 buffers in 8 nets.
  [INFO RSZ-0032] Inserted 67 hold buffers.
  eco: 75 new cells, 148 nets split, 5643 wires removed
  [INFO DRT-0199]   Number of violations = 0.

==========================  ===============  ===============  ===============
top                         fourth run,      fifth run,       fifth run,
                            after the ECO    before the ECO   after the ECO
==========================  ===============  ===============  ===============
slow setup                  +49.0 ps         +67.0 ps         +61.8 ps
fast hold                   +8.9 ps          +2.9 ps          +9.4 ps
trunk wire below M6         181.9 um         94.7 um          92.4 um
  (pin access, between)     (63.0, 119.0)    (64.6, 30.1)     (65.0, 27.4)
nets with low pieces        73 of 533        62 of 533        62 of 533
router violations           0                0                0
==========================  ===============  ===============  ===============

Timing is from the flow's own reports (flow/finish.tcl) with the extracted
parasitics; the trunk figures are from scripts/rule_report.tcl on 6_final.odb in the
make run and, before the ECO, on 5_2_route.odb of the same build after the
run. The figures after the ECO equal those of
top routing 10, the same stages run at 26c7b59 on a copy of the fourth
run's build (runs/trunk_wire_2.rst), to the digit. The sign-off record is
signoff_bwl_top_6.rst, and the own checks are in own_checks_round6.rst.

The run ended with ``make signoff: failed: make rules``: the channel gave
SIGNOFF PASS, the top SIGNOFF OPEN on its two tool rows only (28 passed,
none failed, the record within tolerance), and of the own checks only the
rule report failed, on trunk wire at both levels (channel 100.2 um, top
92.4 um). Flat timing passed in every mode and corner.
