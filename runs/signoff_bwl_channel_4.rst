Channel sign-off, run 4
=======================

``signoff run signoff/bwl_channel.toml`` on the channel of routing run 3
after its hold ECO, on the files that ``make`` built (6_final.odb, 6_final.gds
and 1_synth.v of build/flow/bwl_channel). The run took 16 minutes and passed
25 checks::

  OPEN  slack        34 of 36 items passed
        fail hold/func/FF: -0.006296 ns (at least 0), u_octave_decimator/g_window[5].even_samples[60]$_DFF_P_/QN to u_octave_decimator/u_history.u_macro/wdata_in[60]; 9 of 11062 endpoints miss
  FAIL  clocks       10 of 11 items passed
        fail pending/slew/*: nothing fails under the pending row bwl_channel:clocks:slew/*: remove the row
  FAIL  ir           1 of 2 items passed
        fail drop/VSS: 0.619 % (at most 0.5), 4.33 mV at clkbuf_3_1_0_clk_dsp_regs (123.876, 14.58)
  SIGNOFF FAIL bwl_channel (not signed off): 25 passed; failed: ir, clocks; open: slack, record

The clock-pin slew passes, so its pending row was removed (the clocks check
fails only on that row). The worst clock pin reads 30.9 ps in sign-off.

The static drop on VSS is new. The two trunk buffers clkbuf_3_0_0 and
clkbuf_3_1_0_clk_dsp_regs stand on the same site at the end of a row that an
SRAM's halo cuts at x 123.4 um, and since the split they drive many more
BUFx12 loads. The drop is listed in signoff/pending with that cause.

===================================  ===========  ================
figure                               run 3        run 4
===================================  ===========  ================
setup slack, slow                    +23.1 ps     +5.3 ps
hold slack, fast                     -3.9 ps      -6.3 ps
worst clock-pin slew (TT)            77.6 ps      30.9 ps
clock skew                           46 ps        77 ps
clock latency (SS)                   n/a          266 ps
static drop, worst rail              0.39%        0.62% (VSS)
power (assumed SRAM power)           53.5 mW      54.3 mW
placed cells                         37,431       37,937
mutants caught, all and control      93.3%, 75%   93.3%, 75%
===================================  ===========  ================

Lock, placement, size, structure, design, grid, bench, coverage, macros,
equiv, crossings, electrical, parasitics, corners, lvs, exceptions,
constrained, sdc, rtl, routing, gatesim, drc, power, mutants and goals
pass. The record is open until runs/signoff.csv is written.
