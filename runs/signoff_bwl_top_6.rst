Top sign-off, run 6
===================

``signoff run signoff/bwl_top.toml`` from ``make signoff`` in the run of
runs/make_signoff_5.rst (commit f9d8de9), on top routing 11: the top with
its trunk buffers moved off the reserved M7 stripes, its lifted trunk guides
moved to free tracks, and its ECO of 8 slew and wire buffers and 67 hold
buffers. The run passed 28 checks and failed none::

  OPEN  ir           0 of 2 items passed, 757 s
  OPEN  drc          3 of 4 items passed, 1135 s
  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF OPEN bwl_top (not signed off): 28 passed; open: ir, drc; not applicable: frozen, antenna, rebuilt, faults

As in run 5, what stays open is the two tool rows, tried again with signoff
1.6d. Their figures did not move: the drop analysis reads 3.138% on VDD and
2.9703% on VSS at u_channel3 (197.586, 175.881 and 175.497), and DRC reads
1,857 M4.W.3 markers on the partition's SRAM pins. The record items, with
the figures that runs/signoff.csv holds from the record run of run 4, are
within the specification's tolerance.

=================================  ===============  ===============
figure                             sign-off 5       sign-off 6
=================================  ===============  ===============
setup slack, slow                  +49.0 ps         +61.8 ps
hold slack, fast                   +8.9 ps          +9.4 ps
worst clock-pin slew (TT)          27.5 ps          26.9 ps
port skew, SS (limit 45.5 ps)      27.9 ps          27.6 ps
clock skew                         53 ps            51 ps
mean clock arrival, SS             399 ps           401 ps
static drop, worst rail            3.14% (tool)     3.14% (tool)
DRC markers judged                 1,857 (tool)     1,857 (tool)
LVS                                clean            clean
power (estimate)                   299.3 mW         299.3 mW
placed top cells                   23,763           23,665
cell area                          3,615 um2        3,605 um2
=================================  ===============  ===============

Lock, size, structure, equiv, design, bench, coverage, gatesim, grid,
placement, crossings, power, parasitics, electrical, slack, corners, macros,
rtl, mutants, lvs, clocks, exceptions, constrained, sdc, routing, levels,
goals and record pass. The mutants check keeps its survivors 1, 96, 100 and
103 (96.7% of all, 85% of control mutants), as in run 5.

The trunk buffers moved in this run change no sign-off figure beyond the
shifts above; their effect is in the project's rule report: 92.4 um of
trunk wire below M6, against 181.9 um in the fourth make signoff
(own_checks_round6.rst).
