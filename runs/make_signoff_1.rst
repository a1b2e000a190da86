make signoff, first run from an empty build folder
==================================================

``make signoff`` was started in a fresh clone with an empty build folder
(a link to a new folder under /var/cache). It was stopped three times before
it reached the top, and each stop was fixed in the flow and the run went on
in the same folder. The figures of this round come from that folder. This is
therefore not yet one uninterrupted run of one commit.

=====  ===========  ==================================================  ===========================================
step   commit       what happened                                       what changed
=====  ===========  ==================================================  ===========================================
1      11afe6c      channel placed; the floorplan check failed on the   the pin touches the south edge (c5b7a3c)
                    M6 clock pin, which stood 64 nm inside the edge
2      f40ec0d      new clone, empty folder; channel synthesized,       none
                    placed, clock tree built and routed (0 DRC)
3      f40ec0d      the channel's hold ECO stopped with DRT-1231 on     a try again that frees the wires of that
                    u_octave_decimator/pair_sum[13]$_DFF_P_/SE, a       cell's nets (7f0c3d6)
                    flop 2 um from no new cell
4      7f0c3d6      in the same folder: the ECO failed once more on     the retry frees the wires of every cell
                    that pin and then routed with 0 DRC on its second   within 2 um of the named cell, and three
                    try; finish, GDS and views                          failed tries leave the routed database
                                                                        (1bdc047)
5      1bdc047      the top's build asked for the channel's views and   stopped by hand; stamps set again
                    started to route the channel again, since the
                    route script's hash had changed with the ECO
6      1bdc047      in the same folder: the channel's sign-off, and     none
                    the top from synthesis to GDS, its sign-off and
                    the project's own checks
=====  ===========  ==================================================  ===========================================

At step 5 the stamps of the channel's route, finish, GDS and views were
written again by hand with scripts/stamp, since the route script of
1bdc047 differs from that of step 2 only in the ECO branch, which the
route stage does not run. The channel's routed database is that of step 2,
and its ECO is the form of 7f0c3d6 (the wires of the named cell's nets
only), which routed on its second try. A run of 1bdc047 from an empty
folder would make its second try with the wider reach, so its channel can
differ from this one.

The ECO added 67 cells and removed the wires of 5,100 nets near them. The
flow's own figures before and after it, with the extracted parasitics::

  extracted fast: setup wns 170.6 ps tns 0.0 ps, hold wns -2.1 ps
  final fast: setup wns 171.2 ps tns 0.0 ps, hold wns 2.7 ps tns 0.0 ps
  final slow: setup wns 4.6 ps tns 0.0 ps, hold wns 20.2 ps tns 0.0 ps

The last leg (step 6) took 1 hour 53 minutes and ended as the target is
meant to, with the list of what failed::

  make signoff: failed:
  sign-off of bwl_channel
  sign-off of bwl_top
  make rules
  make flat-timing

The records of the parts are signoff_bwl_channel_5.rst,
signoff_bwl_top_2.rst and own_checks_round2.rst.
