make signoff, second run from an empty build folder
===================================================

``make signoff`` ran once, without a stop, in a fresh clone at commit
ce7264c with an empty build folder (a link to a new folder under
/var/cache), from 09:15 to 12:15 (2 hours 59 minutes). It built both
levels from RTL to GDS, ran both sign-offs and the project's own checks,
and ended as the target is meant to, with the list of what failed::

  make signoff: failed:
  sign-off of bwl_top
  make rules
  make flat-timing

=============  ======  ======  ======  =======  =======  ==========
level          synth   placed  tree    global   routed   GDS and
                                       route             views
=============  ======  ======  ======  =======  =======  ==========
bwl_channel    09:17   09:22   09:25   09:28    10:01    10:57
bwl_top        10:59   11:06   11:08   11:12    11:43    11:46
=============  ======  ======  ======  =======  =======  ==========

The channel missed hold at FF by 3.7 ps after routing, so its ECO ran. The
first try stopped with DRT-1231 at
u_octave_interpolator/pair_sum[48]$_DFF_P_/SI, and the second, which also
freed the wires of every cell within 2 um of that flop, routed 58 new cells
with 0 DRC. The flow's figures with the extracted parasitics::

  channel, before the ECO:  slow setup +2.0 ps, fast hold -3.7 ps
  channel, after the ECO:   slow setup +1.9 ps, fast hold +3.4 ps
  top (no ECO):             slow setup +47.8 ps, fast hold +4.7 ps

The top's tree is the new one (runs/cts_top_ports_1.rst): built without
obstruction awareness, then 429 buffers of leaf padding in three rounds, one
of them ahead of the partitions' clock pins. The tree stage ended at +99.1
ps of setup and +11.8 ps of hold, and the top needed no ECO. The channel's
tree moved 26 upper buffers clear of the SRAMs' halos, and after
legalization none stood within 1.5 um of one.

The sign-off records are signoff_bwl_channel_6.rst (OPEN, record only) and
signoff_bwl_top_3.rst (FAIL, on signal slew and a stale pending row), and
the own checks are in own_checks_round3.rst.

The top's levels check found the channel's record run
(build/signoff/bwl_channel_record), which was started in the same build
folder from a separate checkout of ce7264c while the top was routing, and
which says SIGNOFF PASS. The top's pending row for levels was then stale,
and the top's verdict is FAIL on it as well as on slew. That run changed
nothing that the make run read except by this report.
