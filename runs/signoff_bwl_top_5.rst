Top sign-off, run 5
===================

``signoff run signoff/bwl_top.toml`` from ``make signoff`` in the run of
runs/make_signoff_4.rst (commit 8b94c88), on top routing 9: the top routed
with its lifted trunk guides moved to free tracks, and its ECO of 12 slew
and wire buffers and 54 hold buffers. The run passed 28 checks and failed
none::

  OPEN  ir           0 of 2 items passed, 572 s
  OPEN  drc          3 of 4 items passed, 920 s
  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF OPEN bwl_top (not signed off): 28 passed; open: ir, drc; not applicable: frozen, antenna, rebuilt, faults

Against run 4, the record is no longer open: the 17 figures that the record
run of run 4 wrote to runs/signoff.csv, and the other record items, are
within the specification's tolerance on this database. What stays open is
the two tool rows, tried again with signoff 1.6d. Their figures did not
move: the drop analysis reads 3.138% on VDD and 2.9703% on VSS at
u_channel3 (197.586, 175.881 and 175.497), and DRC reads 1,857 M4.W.3
markers on the partition's SRAM pins.

=================================  ===============  ===============
figure                             sign-off 4       sign-off 5
=================================  ===============  ===============
setup slack, slow                  +56.4 ps         +49.0 ps
hold slack, fast                   +9.9 ps          +8.9 ps
worst clock-pin slew (TT)          27.4 ps          27.5 ps
port skew, SS (limit 45.5 ps)      28.0 ps          27.9 ps
clock skew                         52 ps            53 ps
mean clock arrival, SS             399 ps           399 ps
static drop, worst rail            3.14% (tool)     3.14% (tool)
DRC markers judged                 1,857 (tool)     1,857 (tool)
LVS                                clean            clean
power (estimate)                   299.3 mW         299.3 mW
placed top cells                   23,771           23,763
cell area                          3,616 um2        3,615 um2
=================================  ===============  ===============

Lock, size, structure, equiv, design, bench, coverage, gatesim, grid,
placement, crossings, power, parasitics, electrical, slack, corners, macros,
rtl, mutants, lvs, clocks, exceptions, constrained, sdc, routing, levels,
goals and record pass. The mutants check keeps its survivors 1, 96, 100 and
103 (96.7% of all,
85% of control mutants), as in run 4.

The trunk guides moved in this run change no sign-off figure beyond the
small shifts above; their effect is in the project's rule report: 181.9 um
of trunk wire below M6, against 364.0 um in the third make signoff
(own_checks_round5.rst).
