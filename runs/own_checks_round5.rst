Own checks, round 5
===================

The project's own checks ran at the end of ``make signoff``
(runs/make_signoff_4.rst, commit 8b94c88) on the databases and netlists of
channel routing 7 and top routing 9. Every figure below comes from the make
run itself. It is the first make run with the flat-timing check's
corrected budget reference (241279c).

==================  ==========================================================  ======
check               result                                                      status
==================  ==========================================================  ======
scan shift          20 chains at both levels, 0 errors                          PASS
four-state (RTL)    no unknown control output                                   PASS
four-state (nets)   no unknown control output on the routed netlists            PASS
strap drop          0.096% at u_channel0 VDD (estimate), limit 0.5%             PASS
nested pins         5,402 of 5,402 lone M4.W.3 edges of the channel's GDS       PASS
                    lie on SRAM pins
rule report         channel: trunk wire 100.2 um; top: trunk wire 181.9 um      FAIL
flat timing         every mode and corner met (below)                           PASS
==================  ==========================================================  ======

Every other rule passes at both levels: SLVT share 21.0% in the channel and
0% at the top, no padding misses, 25.95% of M7 tracks reserved with no
signal shape in them, and nothing in the keep-out.

Trunk wire. The channel's figure is 100.2 um in 44 of 181 trunk nets (34.9
um pin access, 65.3 um between cells), as in rounds 3 and 4. The top's is
181.9 um in 73 of 533 trunk nets (63.0 um pin access, 119.0 um between
cells), against 364.0 um in round 4; the guide move of runs/trunk_wire_2.rst
(attempt 3) is the change. The longest is 24.9 um on
clknet_3_6_1_clk_dsp_regs, in the east strip's first site column under a
reserved M7 stripe, which attempt 4 addresses.

Flat timing, both netlists with their SPEF::

  mode   corner parasitics clocks        setup (ps)     TNS (ps)    hold (ps)
  func   slow   SPEF       propagated          13.2          0.0         13.7
  func   fast   SPEF       propagated         331.3          0.0          3.4
  shift  slow   SPEF       propagated          87.3          0.0         15.0
  shift  fast   SPEF       propagated         465.8          0.0          4.7
