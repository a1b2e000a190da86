Clock-trunk wire in the channel: trunk nets routed first, with fixed wires
=========================================================================

Release 1.1 (runs/release_1_1.rst) reads 54.1 um of trunk wire below M5 in
the channel after the detailed route and 74.2 um after the ECO. Earlier
records put the rest down to the detailed router, which routes the 181
trunk nets together with about 38,000 signal nets and, in its repair
passes, rips trunk nets up and lays them again with jogs on M4 and below.
This trial (C6) routed the trunk nets first, alone, and fixed their wires
before the signals were routed. It ran on a copy of the release build's
channel global route (5_1_grt.odb), at 6 threads, beside the release run.
It is not in the flow, and its scripts are not committed.

The steps
---------

The trial repeats flow/route.tcl from the saved global route (guide lift,
44 segments, and guide move, 1 segment, as in the release), then:

1. Every other signal net is marked special and its guides are taken off,
   so that ``detailed_route`` routes only the trunk nets. With their guides
   left on, the router stopped with DRT-0218 (guide not connected to design)
   on over 1,000 special nets, since it reads their guides but gives their
   pins no access points. The router read ``Number of nets: 181``, and
   afterwards only those 181 nets had wires.
2. The special flags and guides go back, and each trunk wire is decoded and
   written again with every path of type FIXED. The detailed router reads a
   regular net whose encoded paths are FIXED as fixed and does not rip it
   up. ``dbWireDecoder`` gives no patch rectangle in the Tcl or the Python
   API, so the patches were read from the wire's raw data; every rewrite
   kept each shape, 1,718 patches and 2,070 rule records.
3. ``detailed_route`` for the rest, then the trunk paths back to ROUTED and
   flow/finish.tcl on the result.

On a first small case (the fixed trunks and 8,919 signal nets around them)
and on the full second pass the router ended with 0 violations, and read
"trunk shapes 7733 before, 7733 after, 0 of 181 nets changed".

Result
------

==============================  ===============  ===============
figure, channel before the ECO  release 1.1      C6: trunks
                                                 first, fixed
==============================  ===============  ===============
trunk wire below M5             54.1 um          63.2 um
  (pin access, between)         (16.8, 37.3)     (30.7, 32.5)
nets with low pieces            25               25
longest piece                   11.9 um          15.2 um
pieces under 1 um (left out)    1,956, 259.9 um  1,909, 248.4 um
router violations               0                0
SS setup, FF hold               +14.0, -5.3 ps   +19.1, -6.1 ps
==============================  ===============  ===============

The trunk nets alone, with no signal wire on the die, already take 63.2 um
below M5, so the rip-up by the signals is not the cause of what is left.
The longest piece is 15.2 um of M4 at y 23.66 um on
clknet_0_u_octave_decimator/g_window[7].u_window_gate.gated_clk: the M6
track at that height carries the trunk of g_window[6], and with M4 empty the
router took M4 instead of another M6 track of the same row. The window-gate
trunks of the octave decimator share one M6 row between x 50 and 80 um,
and the global router's guides give them the same tracks.

The trial was not taken. The next step is in the trunks' own routing:
guides that spread those trunks over several M6 rows, or a trunk-only pass
held to M5 and M6 (``detailed_route -bottom_routing_layer``, not tried;
pin access would need checking).

Not run or not finished
-----------------------

* The ECO on the trial's route did not run, so it has no figure after an
  ECO.
* An ECO that keeps the release route's trunk wires as FIXED ran on a copy
  of the release's routed database. It kept 63 trunk wires fixed and
  removed none, and its first try stopped with DRT-1231 at
  u_octave_decimator/g_window[6].even_samples[104]$_DFF_P_/SE. The second
  try, with that cell freed as make does it, was stopped in its first
  iteration for lack of time, so it has no figure.
* The small case was not run with the trunk paths left ROUTED, as a
  control.
* No sign-off, flat timing or top run was made on the trial.
