Own checks of the first make signoff
====================================

The project's own checks ran at the end of ``make signoff``
(runs/make_signoff_1.rst) on the databases and netlists of channel routing 4
and top routing 6. The flat-timing loop stops at its first failing mode and
corner, so the other three were run by hand with the same command and
inputs after the run ended.

==================  =========================================================  ======
check               result                                                     status
==================  =========================================================  ======
scan shift          20 chains, 4,108 top flops and 5,298 a partition, 0 errors  PASS
four-state (RTL)    4,509 clk_dsp cycles, no unknown control output              PASS
four-state (nets)   the routed netlists of both levels, the same                 PASS
strap drop          worst 0.297 mV (0.042%) along a partition strap, limit 0.5%  PASS
rule report         channel: trunk wire 103.9 um; top: trunk wire 318.1 um       FAIL
flat timing         see below                                                    FAIL
==================  =========================================================  ======

The rule report's loop also stops at the first level that fails, so the top's
report was run by hand on the same database. Every other rule passes at both
levels: SLVT share 21.1% and 0%, no padding misses, 25.95% of M7 tracks
reserved with no signal shape in them, and nothing in the keep-out.

Flat timing, both netlists with their SPEF::

  mode   corner parasitics clocks        setup (ps)     TNS (ps)    hold (ps)
  func   slow   SPEF       propagated         -17.4        -83.1         20.2
  func   fast   SPEF       propagated         293.7          0.0         -2.3
  shift  slow   SPEF       propagated          31.1          0.0         20.2
  shift  fast   SPEF       propagated         414.9          0.0         -2.3

The setup miss is the top's own, on the adc_data inputs into u_capture (top
sign-off 2 reads -10.9 ps there). The hold miss is on u_bridge/coef_rdata_q,
which the partition's coefficient read data drives. It reads -2.3 ps flat,
while each level's own run meets hold there, which is the known difference
between the partition's timing view and the flat netlist.
