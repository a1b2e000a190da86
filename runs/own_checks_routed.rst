Own checks on the routed levels
===============================

The project's own scripts ran on the final databases and netlists of
channel routing run 3 and top routing run 5, the ones that sign-off judged.

Flat timing
-----------

``scripts/flat_timing.tcl`` links the top's routed netlist with four copies
of the channel's, reads each level's SPEF (the channel's once per copy) and
times the whole block in sta with the mode's SDC, whose 5% on-chip
variation and 10% on the SRAMs' typical views apply as in sign-off:

======  ======  ==========  ==========  =========
mode    corner  setup (ps)  hold (ps)   result
======  ======  ==========  ==========  =========
func    slow    +24.9       +13.1       PASS
func    fast    +298.9      -6.8        FAIL
shift   slow    +131.0      +13.8       PASS
shift   fast    +424.8      -2.7        FAIL
======  ======  ==========  ==========  =========

The fast-corner hold misses are the levels' own. In function the worst
endpoints are the data pins of the octave decimator's history register file
in u_channel3, u_channel2 and u_channel0 (-6.8, -5.9 and -5.7 ps), which
the channel's own run reads at -6.3 ps. In shift it is -2.7 ps, as in top
sign-off 1.

Setup reads +24.9 ps flat against +5.3 ps in the channel's own run. The
channel's worst path there starts at an in_data port with the budgeted
input delay of 30% of the period, and flat timing replaces that budget with
the real path from the top's register. Flat, the worst setup endpoints are
inside the partitions (lane 2's partial_low[24] of the long FIR, +24.9 ps
in three copies), and the worst path across a partition boundary runs from
u_bridge/cfg_rate[10] to u_channel3/cfg_rate_q[1] (+42.3 ps). The top's own
run reads +76.1 ps because the channel's Liberty view holds no paths inside
the partition. In shift the worst hold endpoint is the top's deskew scan
path into zero_word[73] of lane 2.

Rule report
-----------

=========================================  ===========  ===========  ======
rule                                       bwl_channel  bwl_top      limit
=========================================  ===========  ===========  ======
SLVT share                                 21.2%        0.0%         32%
padding misses                             0            0            0
clock-trunk wire below its layers          85.0 um      116.0 um     0
reserved M7 tracks                         n/a          25.95%       25%
signal shapes on reserved M7               n/a          0            0
signal shapes in the north-east keep-out   n/a          0            0
=========================================  ===========  ===========  ======

The channel's trunk wire is in 30 of 178 trunk nets, the top's in 14 of 59,
the longest 53.3 um on clknet_4_7__leaf_clk_dsp_regs, which drives only
buffers since the leaf split. At the top most pieces are on M5, where the
nets into the partitions' clock pins come down to the pin.

Strap drop and scan
-------------------

``scripts/strap_drop.tcl`` on the routed top estimates the drop along a
partition's M6 straps between the top's via stacks at 0.597 mV (0.085%,
limit 0.5%), PASS. ``scripts/scan_shift.sh`` traced all 20 chains of the
routed top with its four partitions (4,108 flops at the top, 5,298 in each
partition) and shifted patterns through every chain in Verilator with 0
errors, PASS.

``scripts/four_state.sh`` passed on the RTL with the 20-bit scan ports, and
its new netlist mode (``make four-state-netlist``) passed on the routed
netlists of both levels that the scan shift wrote, with the same cell
models, in Icarus in 2.1 minutes::

  4509 clk_dsp cycles checked, 4387 with acq_valid high
  0 with an unknown control output, 0 channel cycles with acq_data not 0 while acq_valid is low
  PASS: four-state reset
