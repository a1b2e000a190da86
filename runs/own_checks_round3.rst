Own checks of the second make signoff
=====================================

The project's own checks ran at the end of ``make signoff``
(runs/make_signoff_2.rst, commit ce7264c) on the databases and netlists of
channel routing 5 and top routing 7. The rule-report and flat-timing loops
now run every level and corner and fail at the end, so every figure below
comes from the make run itself.

==================  ==========================================================  ======
check               result                                                      status
==================  ==========================================================  ======
scan shift          20 chains at both levels, 0 errors                          PASS
four-state (RTL)    no unknown control output                                   PASS
four-state (nets)   the routed netlists of both levels, the same                PASS
strap drop          worst 0.670 mV (0.096%): 0.372 mV through a via stack,      PASS
                    the rest along a partition strap; limit 0.5%
nested pins         5,402 M4.W.3 edges of the partition's M4 standing alone,    PASS
                    all on SRAM pins
rule report         channel: trunk wire 100.2 um; top: trunk wire 373.3 um      FAIL
flat timing         func slow: hold -0.4 ps                                     FAIL
==================  ==========================================================  ======

Every other rule passes at both levels: SLVT share 21.1% in the channel
and 0% at the top, no padding misses, 25.95% of M7 tracks reserved with no
signal shape in them, and nothing in the keep-out.

Trunk wire. The channel's figure is 100.2 um in 44 of 181 trunk nets (34.9
um pin access, 65.3 um between cells), about as before (103.9). The top's is
373.3 um in 78 of 533 trunk nets (144.5 um pin access, 228.9 um between
cells), against 318.1 um in 33 of 92. The leaf padding made 429 new trunk
nets, each from a padding buffer to the leaf buffer beside it, and their
pin access on M2 and M3 is most of the rise in pin access (63.6 to 144.5
um). The wire between cells fell from 254.5 to 228.9 um.

Flat timing, both netlists with their SPEF::

  mode   corner parasitics clocks        setup (ps)     TNS (ps)    hold (ps)
  func   slow   SPEF       propagated          13.2          0.0         -0.4
  func   fast   SPEF       propagated         317.8          0.0          3.4
  shift  slow   SPEF       propagated          87.8          0.0          2.4
  shift  fast   SPEF       propagated         465.8          0.0          4.7

Setup is met in every mode and corner: the adc_data inputs, which missed by
17.4 ps in round 2, now pass with the capture registers at the mean
arrival. The one miss is hold at the slow corner in func, -0.40 ps at the
scan input of u_bridge/acknowledge, a path inside the top; the top's own
sign-off meets hold at SS by 8.9 ps at its worst endpoint. Why the two
runs differ on this path was not traced. The boundary's worst hold is +14.3
ps (into gen_lane[1].u_bypass_select), and its worst setup +179.9 ps.
