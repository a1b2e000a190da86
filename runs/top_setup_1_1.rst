The top's worst setup path in release 1.1
=========================================

Top setup fell from +61.8 ps at SS in release 1.0 to +45.1 ps in release
1.1, and release 1.1's record did not read its worst path. A rebuild of
release 1.1's flow (commit f79acd3) from an empty build folder gave the same
top figures (setup +45.1 ps at SS, hold +9.8 ps at FF after the ECO), and
``report_checks -path_delay max -format full_clock_expanded`` on its final
top database, with the extracted SPEF, the SS views and
constraints/bwl_top.func.sdc, reads the worst clk_dsp path (all figures in
ps)::

  launch clock                                     414.5 at gen_lane[0].u_deskew/cycles[3]/CLK
    ... clkbuf_4_0__leaf_clk_dsp_regs_split1  86.9
    clkpad_1_clkbuf_leaf_167_clk_dsp_regs     27.6  (one padding buffer)
    clkbuf_leaf_167_clk_dsp_regs              26.8
  cycles[3] QN (SDFHx1)                    108.7    523.2
  place5937 (BUFx2, 16 loads)               70.2    593.4
  _0625_ (NAND2x1)                          37.2    630.6
  _0647_ (OR5x1, 6 loads)                   90.6    721.2
  place4308 (BUFx10, 78 loads)              59.3    780.5
  place4307 (BUFx6f, 42 loads)             104.4    884.9
  _0793_ (NOR2x1), _0794_ (AO21x2)         103.2    988.1
  gen_lane[0].u_sample_shifter, 4 cells    145.7   1133.8
  gen_lane[0].u_output/_572_ (AND3x1)       60.7   1194.6
  arrival at acq_data[127]/D                       1195.0

  capture clock                                    373.4 at gen_lane[0].u_output/acq_data[127]/CLK (1282.4 - 909)
    ... clkbuf_4_11__leaf_clk_dsp_regs_split4   44.6
    clkpad_1/2/3_clkbuf_leaf_123_clk_dsp_regs  21.3 + 20.8 + 20.8 (three abutted padding buffers)
    clkbuf_leaf_123_clk_dsp_regs               26.4
  uncertainty -27.0, reconvergence pessimism +13.4, setup -28.7
  required 1240.1, slack +45.1

Cause
-----

The path is the deskew's cycle count decoded into the sample shifter's
select: the OR5 of the decode drives a BUFx10 with 78 loads and a BUFx6f
with 42 more, so that one select reaches every word of the lane's shifter,
and the shifter's four levels then reach the output register. The data
take 780.5 ps from the launch clock pin, against a cycle of 909 ps less
27 ps of uncertainty and 28.7 ps of setup. The capture register's clock
runs through three padding buffers (62.9 ps) of the top's leaf padding,
and the launch register's through one (27.6 ps). Even so the capture
clock arrives 41.1 ps before the launch clock, since its branch above the
leaf (clkbuf_3_5_1 and the split buffer, 78.8 ps) is shorter than the
launch's (clkbuf_3_0_1 and its split buffer, 126.2 ps); without its three
padding buffers it would arrive 62.9 ps earlier still, and the path would
miss by about 18 ps.

What the abutted chains changed
-------------------------------

Release 1.1 abutted every chain of one-load buffers, the leaf padding among
them, so that each inner net joins an output pin to the next input pin
0.04 um away (runs/trunk_wire_3.rst). In this path each abutted padding
buffer takes 20.8 to 21.3 ps. Release 1.0 was not rebuilt for this record,
so its worst path and the delay of its unabutted chains were not read, and
the 16.7 ps of setup lost between the releases is not shown to come from
this chain; a padding chain whose inner nets carry no wire is faster, which
lowers the useful skew that the padding gives a capture register, and that
is the direction of the loss. The top's hold (+9.8 ps at FF) and port skew
(23.2 ps) were unchanged by the abutment (runs/release_1_1.rst).
