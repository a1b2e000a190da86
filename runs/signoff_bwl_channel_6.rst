Channel sign-off, run 6
=======================

``signoff run signoff/bwl_channel.toml``, started by ``make signoff`` in the
run of runs/make_signoff_2.rst (commit ce7264c, from an empty build folder),
on the channel that it built: routing with 0 DRC, then the hold ECO of 58
cells, which the flow routed at its second try (the first stopped with
DRT-1231 at u_octave_interpolator/pair_sum[48]$_DFF_P_/SI, and the second
also freed that cell's wires). The run passed 28 checks::

  PASS  drc          3 of 3 items passed
  PASS  ir           2 of 2 items passed
  OPEN  record       0 of 1 items passed
        error run: runs/signoff.csv has no row for bwl_channel: run once with --record, and commit it
  SIGNOFF OPEN bwl_channel (not signed off): 28 passed; open: record; not applicable: frozen, antenna, rebuilt, levels, faults

Both misses of run 5 are gone. The clock pin of 0.096 um on M6 leaves no
marker. The upper tree levels stand clear of the SRAMs: the clock-tree stage
moved 26 buffers that drive buffers 3 um clear of a halo, now also those
that the tree builder had put over an SRAM, and after legalization none
stood within 1.5 um of a halo. The worst drop is 0.35% on VDD at the
register file of lane 1, and 0.30% on VSS beside the octave decimator's
SRAM.

=================================  ===========  ===========
figure                             run 5        run 6
=================================  ===========  ===========
setup slack, slow                  +3.3 ps      +1.0 ps
hold slack, fast                   +2.7 ps      +3.4 ps
worst clock-pin slew (TT)          35.4 ps      35.9 ps
clock skew                         62 ps        71 ps
port skew, SS (limit 45.5 ps)      29.9 ps      31.9 ps
clock latency (SS)                 260 ps       256 ps
static drop, worst rail            0.67% (VSS)  0.35% (VDD)
DRC markers judged                 1            0
power (assumed SRAM power)         54.7 mW      54.7 mW
placed cells                       38,088       38,218
=================================  ===========  ===========

Lock, placement, size, structure, grid, design, crossings, equiv, bench,
coverage, macros, parasitics, electrical, slack, corners, rtl, lvs,
exceptions, constrained, clocks, sdc, routing, gatesim, drc, power,
mutants, ir and goals pass. The only open check is the record, which needs
runs/signoff.csv.

The setup margin is thin (+1.0 ps at SS). The clock skew rose from 62 to 71
ps; the tree's settings did not change, so this comes from the new places
of the moved buffers and from the router, and it was not traced further.

Record run
----------

With run 6 open on the record alone, the channel's figures were written to
runs/signoff.csv by a second run on the same build folder, from a checkout
of the same commit whose signoff/pending had the record row taken out::

  $ signoff run signoff/bwl_channel.toml --record --out build/signoff/bwl_channel_record
  N/A   record       16 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS bwl_channel: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its other checks gave the figures of run 6. This is the channel's first
SIGNOFF PASS. The next run of make signoff compares its figures with these.
