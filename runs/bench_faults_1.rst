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

==================  ==========  =========================================
RTL and bench       level       bench
==================  ==========  =========================================
fault, old bench    bwl_top     PASS, 16 of 16 items, 33 s
fault, new bench    bwl_top     FAIL, run test=reset_dsp
fault, new bench    bwl_channel FAIL, run test=reset_dsp
unchanged, new      bwl_top     PASS, 16 of 16 items, 32 s
unchanged, new      bwl_channel PASS, 14 of 14 items, 35 s
==================  ==========  =========================================

The failing line of both faulty runs::

    BENCH FAIL cycle 16906: read of 0x1150: 0x0badc0de, expected 0x00000000 (bits 0xffffffff)

On the unchanged RTL with the new bench, top coverage and mutants passed
(mutants 310 s, survivors 1, 96, 100 and 103 as before), and the channel's
coverage and mutants passed with its seven survivors. The 12 top bench runs
take 32 s together, within the 40 s that the bench is given.
