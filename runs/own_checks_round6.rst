Own checks, round 6
===================

The project's own checks ran at the end of ``make signoff``
(runs/make_signoff_5.rst, commit f9d8de9) on the databases and netlists of
channel routing 8 and top routing 11. Every figure below comes from the make
run itself, except the top's trunk figure before its ECO, which
scripts/rule_report.tcl gave on that build's 5_2_route.odb after the run.

==================  ==========================================================  ======
check               result                                                      status
==================  ==========================================================  ======
scan shift          4 chains of the channel and 20 of the top, 0 errors         PASS
four-state (RTL)    4,509 clk_dsp cycles, no unknown control output             PASS
four-state (nets)   the same on the routed netlists                             PASS
strap drop          0.096% at u_channel0 VDD (estimate), limit 0.5%             PASS
nested pins         5,402 of 5,402 lone M4.W.3 edges of the channel's GDS       PASS
                    lie on SRAM pins
rule report         channel: trunk wire 100.2 um; top: trunk wire 92.4 um       FAIL
flat timing         every mode and corner met (below)                           PASS
==================  ==========================================================  ======

Every other rule passes at both levels: SLVT share 21.0% in the channel and
0% at the top, no padding misses, 25.95% of M7 tracks reserved with no
signal shape in them, and nothing in the keep-out.

Trunk wire. The channel's figure is 100.2 um in 44 of 181 trunk nets (34.9
um pin access, 65.3 um between cells), as in rounds 3 to 5; its longest net
is clknet_3_2_0_clk_dsp_regs with 22.7 um. The top's is 92.4 um in 62 of 533
trunk nets (65.0 um pin access, 27.4 um between cells), against 181.9 um in
round 5 and 94.7 um before this run's ECO. Its pieces lie on M2 (24), M3
(24), M5 (14) and M4 (2); the longest net is clknet_4_13__leaf_clk_dsp_regs
with 6.1 um. scripts/trunk_pieces.tcl, run on the routed database after the
make run, lists 64 pieces (92.4 um): 33 of them (42.1 um) are M2 and M3
jogs of 1.0 to 1.75 um on the one-load nets from the leaf padding buffers
(clkpad_*) to the leaf buffers, and the M5 pieces are vertical runs of 1.0
to 4.3 um beside the input pins of the tree's buffers.

Flat timing, both netlists with their SPEF::

  mode   corner parasitics clocks        setup (ps)     TNS (ps)    hold (ps)
  func   slow   SPEF       propagated          13.2          0.0         13.2
  func   fast   SPEF       propagated         331.8          0.0          3.4
  shift  slow   SPEF       propagated          89.8          0.0         13.2
  shift  fast   SPEF       propagated         466.0          0.0          4.7
