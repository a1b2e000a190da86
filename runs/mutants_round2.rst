Top mutants, round 2
====================

The top-level mutants check left four survivors. We applied each one by hand
to a copy of the RTL, only in the channel the check names, and ran all ten
bench runs of design.json on it with Verilator. Every run passed on every
mutant and on the unchanged copy, so none of them is caught by the present
bench. We then looked for a stimulus that would show each one at the pins,
and found none: the first survivor is equivalent at the partition, which we
proved, and the other three only change partition words that the top never
shows.

==========  =====================================  ==============================  =================
survivor    change                                 where it shows                  verdict
==========  =====================================  ==============================  =================
1 (all)     u_channel3 sequencer never raises      nowhere                         proved equivalent
            launch                                                                 (bwl_channel)
96          u_channel1 interpolator                partition word while its        not killed,
(control)   pipeline_busy takes !fire[3]           valid is low                    not proved
100         u_channel0 long FIR sum_capture set    partition word while its        not killed,
(control)   to 1 while halted                      valid is low                    not proved
103         u_channel0 long FIR out_sample         interpolator FIR sample         not killed,
(control)   loaded every cycle                     register after a clk_dsp reset  not proved
==========  =====================================  ==============================  =================

Launch never rising
-------------------

launch only reaches the long FIR, where it forces halt in the first cycle of
a run. That cycle is already quiet: the start waited with the limiter
stopped, so the sweep and sum pipeline is empty, and the decimator never
strobes the FIR input in a launch cycle. Its last stage fires at a phase of
2^(rate+3) - 1 modulo 2^(rate+4) and strobes six cycles later, which is never
phase 0 for rates 0 to 4. A rate of 5 wraps rate + 3 to 0, and a strobe then
lands on phase 0, so the proof needs the register port's refusal of rates 5
to 7.

``formal/launch_proof.sh`` proves this in three parts, all from a start of
zeros as the mutants check assumes, and each part is also run once on an
input that must fail:

=========================  =======================================  =============================
part                       result                                   must fail on
=========================  =======================================  =============================
sequencer and long FIR,    equivalent, 14,399 matched signals,      FIR strobe left free: 2
original against mutant,   1-step induction                         signals unproven (sweep_on[0],
strobe free except in                                               read_enable_next)
launch cycles (yosys
equiv_make, equiv_induct)
bwl_channel, no FIR        k-induction passes at depth 12           rate input free: fails at
strobe in a launch cycle                                            step 512, the second launch
with rate inputs up to 4                                            after a run at rate 5
(sby, smtbmc)
bwl_top, CONFIG shadows    k-induction passes at depth 4, both      rate_refused tied low: fails
and partition rates never  clocks free (multiclock)                 at step 9
above 4 (sby, smtbmc)
=========================  =======================================  =============================

The first part matches every signal of the two sides by name, with launch
and halt left out, and adds three invariants as signals matched against 1:
no start pending while running, an empty FIR pipeline in a launch cycle, and
launch low in the mutant. The other two parts then supply its one
assumption, so by induction over time the mutated partition matches the
original at every port. The proof reads the RTL unchanged, and only the
mutated sequencer is written to the work folder. The kit clock gate is a
black box there, which is safe because no gated register lies in the cone of
either sby property. The macro models' unknown read-during-write data is set
to 0 on both sides of the equivalence. From the repository root::

  $ formal/launch_proof.sh WORK
  pass equivalence of sequencer and long FIR under the strobe bound
  pass equivalence fails with a free FIR strobe
  pass launch_strobe proof: PASS
  pass launch_strobe any_rate: FAIL
  pass config_rate proof: PASS
  pass config_rate refusal_off: FAIL
  PROOF PASS

The whole script takes about 3 minutes. The equivalence log ends with::

  Proving induction step 1. (3782777 clauses over 1439153 variables)
  Proof for induction step holds. Entire workset of 24 cells proven!
  Of those cells 14399 are proven and 0 are unproven.

Survivors 96, 100 and 103
-------------------------

These three change state that holds samples from before a restart, and the top
masks every partition word until the fill has passed. A run's last
interpolator firings can skip a pipeline clock when the channel is stopped one
cycle after its launch, and the idle pipeline keeps clocking (96). A stale FIR
output is strobed into the interpolator four cycles after each launch (100).
The FIR output register follows every new total, also one that a halt kept
from being strobed, and the interpolator only sees this if a clk_dsp reset
then opens its FIR sample gate (103). All three keep acq_valid and the COEF
port unchanged, and acq_data is forced to 0 while acq_valid is low.

To see this in the bench, we placed an unmutated copy of the partition beside
the mutated one in a scratch build and counted the cycles in which their
outputs differed. Runs not listed showed no difference.

========  ===========  ===================  ==================  =================
mutant    run          out_data differs,    out_data differs,   out_valid or COEF
                       out_valid low        out_valid high      differs
========  ===========  ===================  ==================  =================
1         all ten      0                    0                   0
96        rates        249                  0                   0
96        bypass       1,317                0                   0
96        deskew       205                  0                   0
96        reconfig     11,883               0                   0
100       rates        2,553                0                   0
100       deskew       233                  0                   0
100       reconfig     235                  0                   0
103       all ten      0                    0                   0
========  ===========  ===================  ==================  =================

None of them is equivalent at its own module. Each changes an output of its
module (out_sample of the interpolator, out_strobe and out_sample of the long
FIR), and 96 and 100 also change the partition's out_data, as the table shows.
By our reading of the RTL, 103 changes out_data too when a clk_dsp reset lands
while a FIR total waits for its strobe, which no bench run does. An
equivalence proof at either level would therefore fail. A proof at the top
would have to follow the stale samples through the interpolator and the deskew
memories for the whole fill (up to 75,021 cycles at rate 4), which we did not
attempt. No testbench test was added, because the specification gives no port
where these differences could appear.

Sign-off run
------------

The bench and mutants groups were run again after the proof was added, with
no RTL or bench change::

  $ signoff run signoff/bwl_top.toml --only bench,mutants -j 4 --out OUT
  PASS  bench        14 of 14 items passed, 82 s
  PASS  mutants      2 of 2 items passed, 526 s

===========================  ===============  ===============
draw                         before           after
===========================  ===============  ===============
all                          29 of 30 caught  29 of 30 caught
control                      17 of 20 caught  17 of 20 caught
survivors listed             1, 96, 100, 103  1, 96, 100, 103
===========================  ===============  ===============

The check still lists survivor 1. Its own proof cuts out instances, and at
the sequencer's outputs launch does change.

Reset sweep
-----------

We then added a bench run, reset_sweep, that pulses rst_dsp_n 293 times in
mid-traffic. Each pulse lands a chosen number of cycles after a launch slot.
The 256 pulses with channels at rates 4, 3 and 2 cover every phase of the
longest output cadence, and 32 more cover rates 0 and 1. A bypass channel
with deskew runs beside them, and five pulses fall while rate-0 outputs are
valid. After every release the run checks acq_valid and acq_data against the
reference model from the first cycle on, including the first bypass word five
cycles after the first cycle out of reset. It also raises one register access
seen at the second, fourth or fifth clk_reg edge after the release. A clk_dsp
access seen at the second or fourth edge must be refused, and one seen at the
fifth is served, with APPLIED at its reset value and COEF and CONFIG kept. The
run ends with rates 0, 1 and 2 filled after the last pulse, and takes about
7 s in Verilator for 232,197 clk_dsp cycles. It is the eleventh run of the design's
bench (design.json), so the bench, coverage, gate-level and mutants checks
all run it.

The run passes on the design. A scratch probe showed channel 0 running at
every pulse and a FIR total waiting for its strobe at three of them. The three
survivors still pass it, and the same side-by-side count as above gives:

========  ===================  ==================  ==========
mutant    out_data differs,    out_data differs,   new run
          out_valid low        out_valid high
========  ===================  ==================  ==========
96        73,141               0                   passes
100       11,908               0                   passes
103       306                  0                   passes
========  ===================  ==================  ==========

So 103 now reaches the partition's out_data as predicted, but only while
out_valid is low, where the top shows zeros. On its own the run catches 38 of
the 46 mutants that the bench catches. A hand fault that ends the register
port's view of the clk_dsp reset one clk_reg edge early fails it at the first
fourth-edge access::

  BENCH FAIL cycle 47467:  read of 0x0001 data 0x00000000: reg_err 0, expected 1

The sign-off run with the new run in place still lists survivors 1, 96, 100
and 103::

  PASS  mutants      2 of 2 items passed, 660 s

We did not run it on gate netlists, take rates 3 and 4 through their fill
after a pulse, or try pulses that span no clk_dsp edge.

Not checked
-----------

* A top-level proof for 96, 100 and 103, and any proof of the masking by the
  fill. The evidence is the analysis above, the bench's exact valid timing and
  data checks, and the scratch comparison of the ten runs.
* The scratch simulations used our own latch model of the kit clock gate, not
  the models the sign-off builds.
* The proofs start from all registers at 0. A start from unknown state
  followed by a reset was not proved.
* scan_en high, which opens every clock gate and is held low in function.
