Bench faults 1: COEF holding register reset
===========================================

A one-line fault in rtl/long_fir.sv drops the reset of the coefficient
port's holding register (``coef_holding <= '0;`` in the ``if (rst)`` branch
becomes an empty statement). It passed every bench run of commit adb35b5.
The interface document's reset table says a clk_dsp reset clears the COEF
holding registers to 0, and two things hid the fault. The bench's host
model marked the holding register unknown after each clk_dsp reset, so a
word whose high half was written alone was never compared on read. Verilator
also starts every register at 0, so the power-up state looks reset either
way.

The model now clears the holding register at start and at every falling
edge of rst_dsp_n, and knows its value. Run ``reset_dsp`` writes a low half
(0x0BADC0DE) to word 40 of channel 1 before its long reset, writes only the
high half of that word after the reset, and reads both halves back. Run
``regport`` writes a high half first after start-up and reads the word back,
which can show the fault only where registers start at random values, as
in gate-level simulation. That case was not run with the fault.

Each case ran ``signoff run signoff/<level>.toml --only design,bench`` with
signoff 1.6d. The faulty rows ran in a clone of adb35b5 with the fault
applied to rtl/long_fir.sv by a text edit, first with its own bench and then
with the bench of 29cbada copied in. The unchanged rows ran on 29cbada.

==================  ============  =========================================
RTL and bench       level         bench
==================  ============  =========================================
fault, old bench    bwl_top       PASS, 16 of 16 items, 33 s
fault, new bench    bwl_top       FAIL, run test=reset_dsp
fault, new bench    bwl_channel   FAIL, run test=reset_dsp
unchanged, new      bwl_top       PASS, 16 of 16 items, 32 s
unchanged, new      bwl_channel   PASS, 14 of 14 items, 35 s
==================  ============  =========================================

The failing line of both faulty runs::

    BENCH FAIL cycle 16906: read of 0x1150: 0x0badc0de, expected 0x00000000 (bits 0xffffffff)

On the unchanged RTL with the new bench, top coverage and mutants passed
(mutants 310 s, survivors 1, 96, 100 and 103 as before), and the channel's
coverage and mutants passed with its seven survivors. The 12 top bench runs
take 32 s together, within the 40 s that the bench is given.

Gate-level runs
---------------

``make signoff THREADS=8`` of e8d4039 ran from an empty build folder in
3 h 35 min. Its gatesim groups ran the new bench, ``regport`` and
``reset_dsp`` among the runs, on the synthesized and the final netlists
with all registers at 1 and from three random seeds:

==============  ==================================  =======================
level           gatesim                             sign-off
==============  ==================================  =======================
bwl_channel     PASS, 22 of 22 items, 414 s         SIGNOFF PASS
bwl_top         PASS, 24 of 24 items, 108 s         SIGNOFF OPEN on ir, drc
==============  ==================================  =======================

The top stays open on its two tool rows, as in the build of 6da7a85: IR
drop 3.1231% on VDD and 2.9563% on VSS at u_channel3, and 2,038 M4.W.3
markers. The channel's figures repeat that build's: setup +15.9 ps, hold
+4.3 ps, cell area 5,385.9 um2. The top's route did not repeat: setup
+24.7 ps (from +30.1), hold +5.1 ps (from +5.5), cell area 3,295.5 um2
(from 3,297), with the same RTL and flow. Of the project's own checks, all
pass but the rule report, on the channel's 7.7 um of clock-trunk wire below
M5/M6, as before.

The gate-level runs were not made with the fault in place, since that needs
a build of the faulty RTL; so the ``regport`` check's power-up case has
still not been seen to fail on it.
