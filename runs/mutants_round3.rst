Top mutants, round 3
====================

The top-level mutants check leaves three control survivors besides survivor
1, which round 2 proved equivalent. All three sit in a partition's limiter
chain and only disturb samples from before a start:

========  =============================================================
survivor  change
========  =============================================================
96        u_channel1 interpolator, pipeline_busy takes !fire[3]
100       u_channel0 long FIR, sum_capture set to 1 while halted
103       u_channel0 long FIR, out_sample loaded on every cycle
========  =============================================================

Round 2 showed in the bench that each one changes the partition's out_data
only while out_valid is low, and that the top forces acq_data to 0 then.
``formal/survivor_proof.sh`` sets out to prove that none of them reaches a
port of bwl_top. One of its three parts is proved. The two equivalence parts
gave no verdict within the hour that the script allows each job, so the
survivors stay unproved.

Cause
-----

Each mutant leaves a stale or skewed value in state that the next run reads
before it has new samples. Survivor 96 clocks the idle interpolator pipeline,
and skips one pipeline clock when a run stops right after its launch, so a
pending pair of a stage can differ. Survivor 100 captures lane sums while the
FIR is halted and strobes one stale output into the interpolator four cycles
after a launch. Survivor 103 lets the FIR output follow every total, which
the interpolator's FIR sample register picks up while a clk_dsp reset holds
its clock gate open. In every case the difference is in the interpolator
windows, its history memory or the FIR output, and the fill that holds
out_valid low is far longer than the time these take to flush.

Method
------

The proof has three parts, all from a start of zeros as the mutants check
assumes. The mutants are made by sed in the work folder, and the script
checks that each changes exactly one line.

The first part compares the original and the mutated bwl_channel with yosys
``equiv_make`` and ``equiv_induct``. A taint record beside each side
(``formal/channel_masking.sv``) marks every register of the FIR output, the
interpolator and the polyphase back end that may differ, following the
design's own enables. The record is set at every launch. The raw registers
downstream of the three mutated ones are left unmatched, and a masked copy
of each, which is 0 while its taint bit is set, is matched instead. The
induction runs over two steps, because memory_map keeps the macro models'
read-write collision state in registers without a name to match. If it
holds, every port other than out_data is equal, and out_data is equal
whenever the last ten interpolator samples are untainted.

The second part shows on the original channel (``formal/channel_fill.sv``)
that the record is clear at the output whenever out_valid is high. One BMC
task per rate starts from any launch and shows that the record is settled
once fill_count reaches the flush bound of that rate. A k-induction then
shows that a settled record stays settled until the run ends, taking the
BMC result as an assumption, and that out_valid only rises in a settled run.
The bounds are well below the fill:

====  ============  ==================  ===========
rate  flush bound   settled in a bench  fill_count
      (cycles)      run at cycle        at valid
====  ============  ==================  ===========
0     512           349                 2,157
1     1,024         685                 7,373
2     2,048         1,293               14,669
3     4,096         2,573               29,325
4     6,144         5,133               58,637
====  ============  ==================  ===========

The third part compares two copies of bwl_top with their partitions cut out
(``formal/channel_cut.sv``, ``formal/top_masking.sv``). Each partition's
outputs are free inputs, and the gate side's out_data differs from the gold
side's whenever out_valid is low. The clk_dsp reset and every signal that
the register port hands to clk_dsp are cut as well. The east strip's data
registers and both deskew memories are matched through copies masked by the
valid that travels with them, and one invariant states that the deskew
setting only changes together with a clear of its valid line. If it holds,
every top output and every partition input is equal.

The three parts together would give equivalence at the top ports: the
partitions see equal inputs, and their words differ only while out_valid is
low, which the top never shows.

In the partition parts the kit clock gate is modelled by its enable
(``formal/icg_enable.v``), and ``formal/gate_enables.tcl`` turns every gated
register into a clock-enable register on clk_dsp. This is exact for the
gate, which latches its enable while the clock is low. The macro models'
unknown read-during-write data is set to 0 on both sides, as in the launch
proof.

Assumptions
-----------

===========================  ==================================================
assumption                   reason
===========================  ==================================================
cfg_rate at most 4           the register port refuses rates 5 to 7, proved by
                             config_rate in formal/launch_proof.sh
scan_en low                  scan shift only, held at 0 by the sign-off
                             configuration's inserted-logic entry
no reset or restart during   a reset or restart ends the run, and the next
a flush task                 launch starts a new one
===========================  ==================================================

The equivalence parts need no assumption. The scan_en bound is needed: a PDR
run without it found a trace in which scan_en rises at step 2,414 in the
middle of a rate-0 run and opens the interpolator's FIR sample gate between
two FIR strobes. Survivor 103 then loads a sample that the original does
not, so it can reach out_data while out_valid is high. The sign-off's own
analysis sets such a mutant aside as one that shows only when a clock gate's
test pin rises.

Results
-------

=====================================  ==========================  =====================
part                                   result                      must fail on
=====================================  ==========================  =====================
fill, flush from any launch, rates     BMC passes at every bound   bound of 128 at rate
0 to 4 (sby, abc bmc3)                 (rate 4 in 1,858 s)         0: fails at step 128
fill, settled record holds and         k-induction passes (sby     record clear from the
out_valid needs it (sby, smtbmc)       depth 12)                   start of a run: fails
                                                                   at step 256
channel equivalence, 96, 100, 103      not finished, see below     out_data unmasked:
(yosys equiv_induct)                                               not finished
top masking (yosys equiv_induct)       not finished, see below     partition word free
                                                                   while valid: not run
=====================================  ==========================  =====================

The full run took 3,601 s. The channel jobs for 100 and 103 and both top
jobs were stopped unstarted or early to keep the run to an hour, and the
two jobs of 96 reached the one-hour limit of the script, so all of them
print FAIL::

  $ formal/survivor_proof.sh WORK
  FAIL mutant 96 matches the channel up to the taint record, see ...
  FAIL mutant 96 differs at out_data without the record, see ...
  FAIL mutant 100 matches the channel up to the taint record, see ...
  FAIL mutant 100 differs at out_data without the record, see ...
  FAIL mutant 103 matches the channel up to the taint record, see ...
  FAIL mutant 103 differs at out_data without the record, see ...
  pass a settled record holds for the run and out_valid needs it
  pass the record is not clear from the start of a run
  pass the record settles within the flush bound at rate 0
  pass the record settles within the flush bound at rate 1
  pass the record settles within the flush bound at rate 2
  pass the record settles within the flush bound at rate 3
  pass the record settles within the flush bound at rate 4
  pass the record does not settle within 128 cycles at rate 0
  FAIL the top shows no partition word while its out_valid is low, see ...
  FAIL the top shows a partition word that differs while valid, see ...
  PROOF FAIL

The fill part's own log lines::

  fill_flush0: No output asserted in 514 frames.
  fill_flush4: No output asserted in 6146 frames.
  fill_hold: Temporal induction successful.
  fill_flush_short: failed assertion ... channel_fill.sv:121.7-121.24 step 128
  fill_while_running: failed assertion ... channel_fill.sv:135.5-135.55 step 256

The equivalence parts gave no verdict in that hour. A
one-step induction of the channel miter fails even with the original RTL on
both sides, because memory_map adds read-write collision registers for the
macro models that have no name to match. With two steps the channel
induction did not finish for survivor 96 within the hour, and the
unmasked must-fail run failed its induction as it should but was still
searching for the failing cells. The top miter's one-step induction did not
finish in 20 minutes either. An earlier run with backward structural merging
failed because ``equiv_struct`` paired the raw registers behind the masked
copies, so the script now merges forwards only.

Not checked
-----------

* The channel and top equivalence parts, as described above. Survivors 96,
  100 and 103 therefore remain unproved.
* A start from unknown state followed by a reset. Every part starts from
  all registers at 0, as the mutants check does.
* scan_en high in function.
* Gate-level netlists. The proof reads the RTL and the project's macro
  models.
* The register port's outputs are compared in a model that clocks both
  domains together. They are equal under any clock timing because the port
  sees equal inputs on both sides.
* No testbench test was added, because no port shows these mutants.

Longer limit
------------

The three channel equivalence jobs of the script (masked, for 96, 100 and
103) ran once more, by hand and not through the script, with the same
yosys command and formal/channel_masking.tcl at commit f9d8de9, each under a
limit of 9,000 s, beside the fifth make signoff. The top job was started
too and stopped after 26 minutes, when it held 7.2 GB and still grew, so
that the make run kept its memory. All three channel jobs reached the
limit without a verdict:

* 96: equiv_induct found 27,620 unproven $equiv cells. The base case and
  the induction step over one step (4.6 million clauses) and over two steps
  (14.8 million clauses) were built; the induction failed at both, as in
  the earlier run, and the pass went on to the cells one by one. It had
  proved 5,302 of them, and failed none, when the limit stopped it.
* 100 and 103: the log shows the three time steps set up and the pass
  started, and no line after that.

The log has no times, so the rate of the cell-by-cell pass is not known;
after it, equiv_induct would repeat the induction without any cell that
failed. The survivors stay unproved, and the script's limit was left at an
hour.
