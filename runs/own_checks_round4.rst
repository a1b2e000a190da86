Own checks, round 4
===================

The project's own checks ran at the end of ``make signoff``
(runs/make_signoff_3.rst, commit be62c84) on the databases and netlists of
channel routing 6 and top routing 8. Every figure below comes from the make
run itself.

==================  ==========================================================  ======
check               result                                                      status
==================  ==========================================================  ======
scan shift          20 chains at both levels, 0 errors                          PASS
four-state (RTL)    no unknown control output                                   PASS
four-state (nets)   no unknown control output on the routed netlists            PASS
strap drop          0.096% at u_channel0 VDD (estimate), limit 0.5%             PASS
nested pins         5,402 of 5,402 lone M4.W.3 edges of the channel's GDS       PASS
                    lie on SRAM pins
rule report         channel: trunk wire 100.2 um; top: trunk wire 364.0 um      FAIL
flat timing         func slow: hold -1.3 ps at a scan input port path           FAIL
                    (passes once the budget reference is corrected, below)
==================  ==========================================================  ======

Every other rule passes at both levels: SLVT share 21.0% in the channel and
0% at the top, no padding misses, 25.95% of M7 tracks reserved with no
signal shape in them, and nothing in the keep-out.

Trunk wire. The channel's figure is 100.2 um in 44 of 181 trunk nets (34.9
um pin access, 65.3 um between cells), as in round 3. The top's is 364.0 um
in 76 of 533 trunk nets (139.4 um pin access, 224.6 um between cells),
against 373.3 um in round 3. The longest piece is 59.5 um on
clknet_3_6_1_clk_dsp_regs.

Flat timing, both netlists with their SPEF::

  mode   corner parasitics clocks        setup (ps)     TNS (ps)    hold (ps)
  func   slow   SPEF       propagated          13.2          0.0         -1.3
  func   fast   SPEF       propagated         318.0          0.0          3.4
  shift  slow   SPEF       propagated          82.5          0.0          3.9
  shift  fast   SPEF       propagated         460.4          0.0          4.7

The one miss is hold at SS in func into u_bridge/acknowledge$_SDFFE_PP0P_/SI,
and this round we traced it. Its start point is the port scan_in[16], and
the path is two buffers long, the same cells and delays in the flat run and
in the top's own sign-off timing (scratch STA on the sign-off's database and
SPEF, and the flat script with one more report). Only the input's launch
time differs::

                                  flat run     top sign-off
  clock network delay (input)     350.7 ps     372.1 ps
  data arrival at SI              439.2 ps     460.6 ps
  data required                   440.6 ps     440.6 ps
  slack                           -1.3 ps      +20.1 ps

The SDC counts input delays from the register nearest the mean clock
arrival at the level's own registers. Sign-off at the top takes the
partitions as macros and leaves their registers out of that mean, while the
flat run sees the 21,192 partition registers as the top's own, and its
reference register launches the input 21.4 ps earlier. The
flat check therefore holds the scan inputs to a tighter budget than the
specification's port budget, which counts from the top's port registers.
Every register-to-register path passes in every flat run, the worst hold
inside the design at SS being +13.7 ps (u_channel3 interpolator
history[6]/SI) and the worst across a partition boundary +15.0 ps.

The flat check now leaves the partitions' registers out of the mean, as the
top's sign-off does: once the SDC has sourced the budget helper, the
helper's register list drops every clock pin under u_channel0 to u_channel3.
We ran the corrected script (commit 241279c) on the same databases and
netlists, outside the make run, and every mode and corner passes::

  mode   corner parasitics clocks        setup (ps)     TNS (ps)    hold (ps)
  func   slow   SPEF       propagated          13.2          0.0         13.7
  func   fast   SPEF       propagated         331.4          0.0          3.4
  shift  slow   SPEF       propagated          82.5          0.0         15.0
  shift  fast   SPEF       propagated         460.4          0.0          4.7

The worst hold at SS is now the interpolator path above, so the scan input
path has at least +13.7 ps (its own slack was not reported in this run). Setup at FF moved
from +318.0 to +331.4 ps, on a port path too. The check's new guard was seen
to fail once (runs/checks_fail_once.rst). A full ``make signoff`` with the
corrected script has not been run.

The top's hand-off views were written on the same database after the make
run (``make DESIGN=bwl_top handoff``), which ends with a failure because the
rule report fails, after writing every file. Not run in this round: a full
make signoff with the corrected flat check.
