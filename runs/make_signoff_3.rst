make signoff, third run from an empty build folder
==================================================

``make signoff`` ran once, without a stop, in a fresh clone at commit
be62c84 with an empty build folder (a link to a new folder under
/var/cache), from 12:28 to about 16:15. This commit is the first to hold
the ECO stage that repairs slew and load on the extracted parasitics and
runs when the finished level breaks a slew, load or fanout limit. The run
built both levels from RTL to GDS, ran both sign-offs and the project's own
checks, and ended with the list of what failed (see the end of this record).

=============  ======  ======  ======  =======  =======  =====  ==========
level          synth   placed  tree    global   routed   ECO    GDS and
                                       route                    views
=============  ======  ======  ======  =======  =======  =====  ==========
bwl_channel    12:30   12:34   12:36   12:38    13:05    14:00  14:04
bwl_top        14:05   14:14   14:17   14:20    14:48    15:19  15:21
=============  ======  ======  ======  =======  =======  =====  ==========

The channel came out exactly as in the second make signoff (runs/
make_signoff_2.rst): the same cells, slack and figures, to the last digit
of the sign-off report. Its ECO again stopped once with DRT-1231 at
u_octave_interpolator/pair_sum[48]$_DFF_P_/SI and routed its 58 hold
buffers at the second try. The new repair_design in the ECO found nothing
to do in the channel.

The top's finished database broke the slew limit on the same 46 pins as
before, so its ECO ran for the first time. repair_design on the extracted
parasitics and hold repair to the 12 ps margin gave::

  [INFO RSZ-0034] Found 5 slew violations.
  [INFO RSZ-0037] Found 6 long wires.
  [INFO RSZ-0038] Inserted 11 buffers in 11 nets.
  [INFO RSZ-0032] Inserted 63 hold buffers.
  eco: 74 new cells, 146 nets split, 4851 wires removed
  [INFO DRT-0199]   Number of violations = 0.

One of the 11 buffers, gen_lane[1].u_output/load_slew11243, splits the 126
loads of net4437 that had broken the limit. The flow's figures with the
extracted parasitics:

====================  ===============  ===============
top                   before the ECO   after the ECO
====================  ===============  ===============
slow setup            +47.8 ps         +56.4 ps
fast hold             +4.7 ps          +10.0 ps
slew violations (SS)  46 pins          0
router violations     0                0
====================  ===============  ===============

The sign-off records are signoff_bwl_channel_7.rst (PASS) and
signoff_bwl_top_4.rst (OPEN on its two tool rows and the record), and the
own checks are in own_checks_round4.rst.

We found one fault in the ECO stage while reading its log. The padding of
one site that each new buffer should carry was not set on 26 of the 74 new
top cells, since ``get_cells`` did not find names with escaped brackets::

  [WARNING STA-0349] instance 'gen_lane\\[1\\].u_output/load_slew11243' not found.

The router still finished with 0 violations, so nothing came of it in this
run. The stage now takes each new cell by sta::find_instance, which accepts
the database's names as they are; a scratch session on this run's top
database set the padding on load_slew11243 that way without an error. No
make run has used the corrected stage yet.
