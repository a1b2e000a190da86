Top sign-off, run 4
===================

``signoff run signoff/bwl_top.toml`` from ``make signoff`` in the run of
runs/make_signoff_3.rst (commit be62c84), on top routing 8: the top of top
routing 7 with its first ECO, 11 slew and wire buffers from repair_design on
the extracted parasitics and 63 hold buffers. The run passed 27 checks and
failed none::

  PASS  electrical   13 of 13 items passed
  OPEN  ir           drop/VDD: 3.138 % (at most 2.5), 22 mV at u_channel3 (197.586, 175.881)
                     drop/VSS: 2.9703 % (at most 2.5), 20.8 mV at u_channel3 (197.586, 175.497)   [tool row]
  OPEN  drc          rule/M4.W.3: 1857 of 'M4 vertical width may not be an even integer multiple
                     of its minimum width' at (117.20, 27.50) in bwl_top ...                     [tool row]
  PASS  levels       1 of 1 items passed
  OPEN  record       runs/signoff.csv has no row for bwl_top
  SIGNOFF OPEN bwl_top (not signed off): 27 passed; open: ir, drc, record; not applicable: frozen, antenna, rebuilt, faults

The slew misses of run 3 are gone, and with them the last failing check at
the top. The levels check found the channel's PASS of the same make run.
What stays open is the two tool rows, whose figures did not move (the drop
analysis still puts each partition's current on the middle of its M6 pins,
and the partition's SRAMs still stand as empty cells in its GDS), and the
record, which the record run below now writes.

=================================  ===============  ===============
figure                             sign-off 3       sign-off 4
=================================  ===============  ===============
setup slack, slow                  +47.8 ps         +56.4 ps
hold slack, fast                   +4.7 ps          +9.9 ps
signal pins over 320 ps (SS)       46               0
worst clock-pin slew (TT)          27.4 ps          27.4 ps
port skew, SS (limit 45.5 ps)      27.0 ps          28.0 ps
clock skew                         52 ps            52 ps
mean clock arrival, SS             399 ps           399 ps
static drop, worst rail            3.14% (tool)     3.14% (tool)
DRC markers judged                 1,857 (tool)     1,857 (tool)
LVS                                clean            clean
power (estimate)                   299.3 mW         299.3 mW
placed top cells                   23,697           23,771
=================================  ===============  ===============

Lock, size, structure, equiv, design, bench, coverage, gatesim, crossings,
parasitics, electrical, slack, corners, rtl, grid, placement, mutants,
power, macros, lvs, exceptions, clocks, constrained, sdc, routing, levels
and goals pass. The mutants check keeps its survivors 1, 96, 100 and 103
(96.7% of all, 85% of control mutants). runs/mutants_round3.rst records the
attempt to prove the last three.

Record run
----------

With every top check passing but the two tool rows, the top's figures were
written from a second checkout of be62c84 in the same build folder, on the
same database, while the make run went on with its own checks::

  $ signoff run signoff/bwl_top.toml --record -j 6 --out build/signoff/bwl_top_record
  FAIL  record       0 of 1 items passed
        fail pending/*: nothing fails under the pending row bwl_top:record: remove the row
        note: 17 figures were written to runs/signoff.csv, not compared
  SIGNOFF FAIL bwl_top (not signed off): 27 passed; failed: record; open: ir, drc

Every other check gave what the make run gave. runs/signoff.csv now holds
the top's 17 figures, and the pending row for the record is removed, so the
next ``make signoff`` at this database is expected to end OPEN on the two
tool rows alone. That run has not been made.
