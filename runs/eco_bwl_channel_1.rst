Channel hold ECO, trial 1
=========================

The hold ECO of ``flow/route.tcl`` removes every signal wire after the repair
and routes the block again from the guides, because in routing run 1 a route
of the split nets alone stopped twice with DRT-1231. In channel routing run 3
that full reroute moved other paths, and hold went from -1.3 ps on 2
endpoints to -6.3 ps on 5. This trial keeps the routing and removes only the
wires near the change.

The trial ran on a copy of routing run 3's database before its ECO
(``build/route_diag/channel_eco``), with the extracted SPEF of that database,
on 6 threads. It repairs hold exactly as the ECO stage does (5 ps margin,
new buffers padded by a site and placed around the locked cells), then
removes the wires of every net with a pin within 2 um of a new instance,
ends the incremental global route, routes in detail and finishes with
``flow/finish.tcl``::

  extracted fast: setup wns 182.0 ps tns 0.0 ps, hold wns -1.3 ps
  [INFO RSZ-0032] Inserted 26 hold buffers.
  eco: 74 buffers, 5756 nets touched, 5604 wires removed
  [INFO DRT-0199]   Number of violations = 0.
  final slow: setup wns 5.9 ps tns 0.0 ps, hold wns 16.2 ps tns 0.0 ps
  final fast: setup wns 182.5 ps tns 0.0 ps, hold wns 1.5 ps tns 0.0 ps

The log counts 74 new instances. 26 of them are the hold buffers that
RSZ-0032 reports, and the other 48 were not identified in this trial.

==========================  ===============  ================  ===============
figure                      before the ECO   ECO stage (full)  trial (local)
==========================  ===============  ================  ===============
slow setup                  +5.9 ps          +5.5 ps           +5.9 ps
fast hold                   -1.3 ps (2)      -6.3 ps (5)       +1.5 ps
wires removed               n/a              all               5,604
detailed route              n/a              34.4 min          32.1 min
DRC                         0                0                 0
==========================  ===============  ================  ===============

No DRT-1231 came up. The 2 um reach removed about a seventh of the wires and
took about as long as the full reroute, so a smaller reach is worth trying.
The databases that sign-off judged in this round (channel sign-off 4, top
sign-off 1) were built with the full-reroute ECO, and both hold misses stay
open.

Into the flow
-------------

After those sign-off runs, the ECO stage of ``flow/route.tcl`` took the
trial's local form. It skips the trunk-guide lift, which the trial did not
run, and it ends the incremental global route with overflow allowed: a
mechanics run of the new stage on another copy of the database stopped
with GRT-0116 there, with 11 hold buffers, 84 new cells and 5,474 wires
removed. With overflow allowed the same run went on into detailed routing.
That run read a SPEF from after the trial's ECO, so its repair and slack
mean nothing. The next ``make`` rebuilds both levels from global routing
with this stage.
