Hand-off views, run 1
=====================

``make DESIGN=bwl_channel handoff`` and ``make DESIGN=bwl_top handoff`` on
the final databases of channel routing run 3 and top routing run 5. Both
wrote all 13 files of their folder with a manifest and then stopped with
exit 1, because the rule report fails on clock-trunk wire. The top's
folder holds a 182 MB GDS, a 157 kB LEF abstract with 965 signal pins and
VDD and VSS on the M9 straps, six Liberty models of 0.85 MB (func and
shift at SS, TT and FF), the netlist, the SPEF and both SDCs.

The rule reports, as handed off::

  bwl_channel
  SLVT share of 37937 cells (%)                              21.2     32  pass
  padding misses                                                0      0  pass
  clock trunk wire below M5/M6 (um), 178 nets                85.0      0  FAIL

  bwl_top
  SLVT share of 21835 cells (%)                               0.0     32  pass
  padding misses                                                0      0  pass
  clock trunk wire below M6/M7 (um), 59 nets                116.0      0  FAIL
  reserved M7 tracks (%), 1785 of 6878 in 85 stripes        25.95  >= 25  pass
  signal shapes on reserved M7 (85 stripes)                     0      0  pass
  signal shapes in the north-east keep-out                      0      0  pass

The manifests name commit 5f02858 with local changes, which were documents
and the picture target, committed later. The top's functional model at SS gives
clk_dsp a clock-tree path of 102 to 467 ps and clk_reg 108 to 127 ps. The
abstract was read back only in the trial of its script on an older
database, not on this one.
