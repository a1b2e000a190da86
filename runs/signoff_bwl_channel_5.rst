Channel sign-off, run 5
=======================

``signoff run signoff/bwl_channel.toml``, started by ``make signoff`` in the
run of runs/make_signoff_1.rst, on the channel that it built (routing with
0 DRC, then the hold ECO of 67 cells). The run passed 25 checks::

  FAIL  slack        36 of 37 items passed
        fail pending/*: nothing fails under the pending row bwl_channel:slack: remove the row
  FAIL  drc          3 of 4 items passed
        fail rule/M6.W.3: 1 of 'M6 vertical width may not be an even integer multiple of its minimum width' at (187.46, 0.06) in bwl_channel
  OPEN  ir           1 of 2 items passed
        fail drop/VSS: 0.66757 % (at most 0.5), 4.67 mV at clkbuf_3_0_0_clk_dsp_regs (123.876, 14.58)
  OPEN  record       0 of 1 items passed
  SIGNOFF FAIL bwl_channel (not signed off): 25 passed; failed: drc, slack; open: ir, record

Every timing item passes, so the slack row was taken out of signoff/pending;
the slack check failed only on that row. Hold at FF is +2.7 ps after the
ECO (-2.1 ps in the flow's extracted figure before it).

The DRC marker is the partition's new clock pin on M6. It was 0.128 um high,
four times the M6 width, and the deck wants an odd multiple. The pin is now
0.096 um high (three widths), which the floorplan check passes, and the
channel has not been rebuilt with it.

The VSS drop stands at the same place as in run 4. The two level-3 buffers
were not moved clear of the coefficient SRAM's halo: the tree builder had
put them over the SRAM, where the move did not look, and the legalizer then
took them to the nearest free sites, at the row end on the halo. A version
that also moves buffers from over a macro, and holds them FIRM while the
others are legalized, passed the legalizer's checks only partly on a copy
(four overlaps between moved buffers) and was not taken into the flow.

=================================  ===========  ===========
figure                             run 4        run 5
=================================  ===========  ===========
setup slack, slow                  +5.3 ps      +3.3 ps
hold slack, fast                   -6.3 ps      +2.7 ps
worst clock-pin slew (TT)          30.9 ps      35.4 ps
clock skew                         77 ps        62 ps
port skew, SS (limit 45.5 ps)      33.2 ps      29.9 ps
clock latency (SS)                 266 ps       260 ps
static drop, worst rail            0.62% (VSS)  0.67% (VSS)
DRC markers judged                 0            1
power (assumed SRAM power)         54.3 mW      54.7 mW
placed cells                       37,937       38,088
=================================  ===========  ===========

Lock, placement, size, structure, grid, design, bench, crossings, equiv,
coverage, macros, parasitics, electrical, corners, lvs, exceptions,
constrained, clocks, sdc, routing, rtl, gatesim, power, mutants and goals
pass.
