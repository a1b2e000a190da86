Top sign-off, run 3
===================

``signoff run signoff/bwl_top.toml`` from ``make signoff`` in the run of
runs/make_signoff_2.rst (commit ce7264c), on top routing 7: the top rebuilt
from synthesis with the tree built without obstruction awareness, leaf
padding, repair with a 15% slew margin and wires of at most 100 um, and hold
repaired to 12 ps. No ECO ran. The run passed 25 checks::

  FAIL  electrical   slew/func/SS: 46 pins over; worst gen_lane[1].u_output/_422_/C 0.3442 ns (at most 0.32)
                     (TT 45 pins, FF 66 pins, worst 0.364 ns; the same in shift)
  OPEN  ir           drop/VDD: 3.138 % (at most 2.5), 22 mV at u_channel3 (197.586, 175.881)   [tool row]
  OPEN  drc          rule/M4.W.3: 1857 of 'M4 vertical width may not be an even integer multiple
                     of its minimum width' at (117.20, 27.50) in bwl_top ...                   [tool row]
  FAIL  levels       fail pending/*: nothing fails under the pending row bwl_top:levels: remove the row
  OPEN  record       runs/signoff.csv has no row for bwl_top
  SIGNOFF FAIL bwl_top (not signed off): 25 passed; failed: electrical, levels; open: ir, drc, record

Slack, clocks, lvs and every other timing check pass. The adc capture
registers are now 27 ps from the mean arrival, and no input port misses
setup. The levels check passed on the channel's record run, which says
SIGNOFF PASS, so its pending row is removed.

The slew misses are new. All 46 pins at SS are loads of nets that a
placement repair buffer drives, such as gen_lane[1].u_output/net4437: 126
AND3 gates of the output stage on one BUFx10 at (426.8, 84.8) um, 364 ps of
slew at FF in the flow's final report. The global route's estimate had met
the limit with the 15% margin, so the miss comes from the routed wire,
which the flow did not repair. Top sign-off 2 had 16 other pins over, the
worst at 435 ps.

=================================  ===============  ===============
figure                             sign-off 2       sign-off 3
=================================  ===============  ===============
setup slack, slow                  -10.9 ps         +47.8 ps
hold slack, fast                   -0.01 ps         +4.7 ps
worst clock-pin slew (TT)          31.3 ps          27.4 ps
port skew, SS (limit 45.5 ps)      78.6 ps          27.0 ps
clock skew                         144 ps           52 ps
mean clock arrival, SS             353 ps           399 ps
signal pins over 320 ps (SS)       16               46
static drop, worst rail            3.14%            3.14% (tool row)
DRC markers judged                 2,048 (1)        1,857 (1, tool row)
LVS                                clean            clean
power (estimate)                   295.8 mW         299.3 mW
placed top cells                   22,108           23,697
=================================  ===============  ===============

Lock, size, structure, equiv, design, bench, coverage, gatesim, placement,
crossings, power, rtl, grid, mutants, parasitics, corners, slack, lvs,
macros, clocks, constrained, exceptions, sdc, routing and goals pass.
