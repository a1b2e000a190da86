Build of 295de35: the top padded by tree node
=============================================

``make signoff`` of 295de35 ran from an empty build folder in a fresh clone,
at 8 threads, in 2 h 57 min (``real 176m51.5s``, with other runs on the machine for part of it). The commit carries the top's padding by tree node
(flow of 006b861, runs/trunk_wire_9.rst) and the top's rows of
runs/signoff.csv written by the routed trial of that record. Sign-off of
the channel and of the top, and our own checks, all ran in that one make.

The channel's netlist, DEF, LEF and Liberty views are byte for byte those of the
build of a4f796c (only their SPEF and GDS headers differ), since no input of
the channel's layout changed in content; a fresh clone of 006b861 built the
channel to the same files before that run was stopped for this one.

Results
-------

==============================  ===================  ===================
figure                          this build           build of a9ddf0b
==============================  ===================  ===================
channel sign-off                SIGNOFF PASS         SIGNOFF PASS
channel setup at SS             +14.8 ps             +14.8 ps
channel hold at FF              +4.8 ps              +4.8 ps
top sign-off                    OPEN (ir, drc)       OPEN (ir, drc)
top setup at SS                 +15.4 ps             +19.9 ps
top hold at FF                  +4.5 ps              +4.0 ps
top shift setup at SS           +63.0 ps             +64.0 ps
top port skew                   29.4 ps              34.7 ps
top clock arrival at SS         455.2 ps             454.0 ps
top clock-pin slew at TT        26.5 ps              25.9 ps
flat setup (func, SS)           +15.4 ps             +15.5 ps
flat hold (func, FF)            +4.5 ps              +4.0 ps
input-budget margin at FF       45.4 / 30.0 ps       43.4 / 28.0 ps
padding buffers, top            57                   507
clock buffers, top              368                  818
trunk nets, top                 149                  599
trunk wire, top                 16.6 um (9 nets)     23.7 um (12 nets)
trunk wire, channel             26.4 um (15 nets)    26.4 um (15 nets)
hold cells, top                 1,391                1,472
placed cells, top               21,455               21,984
top clock tree power            4.47 mW              7.77 mW
power, top in all               294.98 mW            298.28 mW
top IR in sign-off (open)       3.12% VDD            3.12% VDD
top own cells (strap-drop)      2.149% VDD           2.151% VDD
top DRC (open, M4.W.3 only)     2,038 markers        1,822 markers
==============================  ===================  ===================

The input-budget margins are func / shift. Release 1.3's clock-tree power
at the top was 6.22 mW and its trunk wire 8.4 um in 6 of 392 nets. The
top's record item passed 19 of 19 against the rows that the routed trial
wrote (runs/trunk_wire_9.rst); this build's detailed route differs a
little from the trial's (setup +15.4 against +19.5 ps, trunk wire 16.6
against 17.2 um), which the recorded bands hold.

This build's ten trunk pieces are the trial's, less the 1.76 um piece on
``clknet_4_8__leaf_clk_dsp_regs``, plus 1.13 um on M5 under a reserved M7
stripe on ``clknet_4_9__leaf_clk_dsp_regs_split2`` at (435.17, 117.94).

Cell counts and power by group are from ``make account`` on this build.

Own checks, round 13
--------------------

All ran inside ``make signoff``:

- scan shift (both levels), four-state reset on the RTL and on the routed
  netlists, strap drop (0.095%), top cell drop (2.149% VDD, 1.371% VSS,
  share 2.5%), nested pins (5,402 of 5,402 M4.W.3 edges on SRAM pins),
  flat timing in every mode and corner: pass.
- rule report: fails on clock-trunk wire alone, 26.4 um in the channel and
  16.6 um at the top; every other rule passes at both levels.

``make signoff`` therefore ends with ``make signoff: failed: make rules``.

Misses and what was not run
---------------------------

- Trunk wire at the top is 16.6 um in 9 of 149 trunk nets, against 8.4 um
  in release 1.3, the best figure, and zero. The pieces and their reading
  are in runs/trunk_wire_9.rst. In the channel it is 26.4 um in 15 nets.
- The top's hold cells are 1,391 against release 1.3's 2,228, not half.
- The block places 4 x 36,109 + 21,455 = 165,891 cells against the plan's
  about 124,000.
- The hand-off and ``signoff run --release`` were not run.
