Top sign-off, run 2
===================

``signoff run signoff/bwl_top.toml`` from ``make signoff`` in the run of
runs/make_signoff_1.rst, on top routing 6: the top rebuilt from synthesis
with the new grid, the clock tree with balanced levels and 20 um leaf
tiles, the second repair_design after the final global route, and a local
hold ECO of 69 cells (0 DRC after it). The run passed 22 checks::

  FAIL  lvs          7 of 8 items passed
        fail pending/*: nothing fails under the pending row bwl_top:lvs: remove the row
  OPEN  ir           drop/VDD: 3.1377 % (at most 2.5), 22 mV at u_channel3 (197.586, 175.881)
  OPEN  drc          rule/M4.W.3: 2048 of 'M4 vertical width may not be an even integer multiple
                     of its minimum width' at (127.28, 27.50) in bwl_top ...
  OPEN  slack        setup/func/SS: -0.010876 ns, adc_data[210] to u_capture/capture_data[210]$_DFF_P_/D;
                     5 of 9379 endpoints miss
                     hold/func/FF: -1e-05 ns, gen_lane[1].u_bypass_select/select_data[76]$_DFF_P_/QN
                     to gen_lane[1].u_deskew/u_high.u_macro/wdata_in[12]
  OPEN  clocks       port_skew/func/SS/clk_dsp: 0.078588 ns (at most 0.04545), u_capture/capture_data[251]
                     at 0.4319, mean 0.3533; 266 of 842 port registers over
  OPEN  electrical   slew/func/SS: 16 pins over; worst place5308/A 0.4351 ns (at most 0.32)
  SIGNOFF FAIL bwl_top (not signed off): 22 passed; failed: lvs; open: ir, drc, slack, clocks,
                     electrical, levels, record

LVS is clean, and the lvs check failed only on its pending row, which is now
removed. The GDS merge no longer joins the channel's via cells with the
top's (runs/lvs_bwl_top_1.rst). Clock-pin slew passes at 31.3 ps with the
20 um leaf tiles. DRC fell from 77,732 markers in nine rules to 2,048 in one,
and the grid's own rules (M6.W.2, M7.W.2, V8.S.1-2 and the M4 and M5 rules at
the strap stacks) are gone. The M4.W.3 markers lie along u_channel0's first
supply strap at y 27.5 um. A look at the GDS after the run finds them on the
M4 pads (0.216 x 0.096 um, four M4 widths high) of the partition's own
M4-to-M5 supply vias over its SRAM pins. The partition's SRAMs are empty
cells in its GDS. The partition's own run takes their LEF pins, which merge
with the pads, and the top's run does not, so the pads stand alone there.

The drop is 3.1% instead of 7.9%, and its worst point has moved from the
channel between u_channel0 and u_channel1 to the pins of u_channel3. The
placed top read 0.71% at its own cells with OpenROAD's analysis (make
placed-ir), which does not count the partitions' current, so most of the
rest is the partitions' current on its way down the M9-to-M6 stacks.

The new misses come from the clock tree. With balanced levels, the adc
capture registers at the west edge are clocked up to 79 ps after the mean
arrival, so port skew fails and hold repair put four delay cells on each
adc_data input, which then miss setup at SS by up to 10.9 ps. Balanced
levels helped the channel (hold met, skew 62 ps) and hurt the top, so the
next run is to set them for the partition only, or to pull the capture
registers' branch to the mean.

=================================  ===============  ===============
figure                             sign-off 1       sign-off 2
=================================  ===============  ===============
setup slack, slow                  +76.1 ps         -10.9 ps
hold slack, fast                   -2.7 ps          -0.01 ps
worst clock-pin slew (TT)          73.3 ps          31.3 ps
port skew, SS (limit 45.5 ps)      passed           78.6 ps
clock skew                         124 ps           144 ps
signal pins over 320 ps (SS)       43               16
static drop, worst rail            7.90%            3.14%
DRC markers judged                 77,732 (9)       2,048 (1)
LVS shorts                         2                0
power (estimate)                   293.8 mW         295.8 mW
placed top cells                   n/a              22,108
=================================  ===============  ===============

Lock, size, structure, design, equiv, bench, coverage, gatesim, placement,
rtl, parasitics, corners, crossings, mutants, grid, power, macros,
exceptions, constrained, sdc, routing and goals pass.

Correction. The balanced levels named above did nothing: -balance_levels is
obsolete in this OpenROAD (CTS-0132). The late capture registers come from
the tree's path round the partitions to the west strip
(runs/cts_top_ports_1.rst).
