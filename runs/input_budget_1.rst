The partition's input budget as a bound
=======================================

Release 1.1's partition constraints took 40 ps as the least input delay of
the partition's functional inputs, and release 1.1's own flat run at FF put
the earliest data at u_channel1's in_data pins 37.5 ps after the
partition's mean register clock, 2.5 ps below it. A budget kinder than the
top that the partition sits in does not bound that top.

The budget came down, and the flat check now enforces it:

- The partition's three constraint files (flow, func, shift) take 30 ps,
  and its sign-off configuration gives the same least input delay
  (``input_ns = [0.030, 0.545]``).
- scripts/flat_timing.tcl computes, in every run, the earliest data at
  each input pin of the four partitions against the mean clk_dsp arrival
  at that partition's own registers, reads the least input delay that the
  partition's constraints of the mode take from the line
  ``set_input_delay {*}$dsp -min N $channel_inputs`` (exactly one such
  line, or it fails), prints the least arrival, the budget and the margin,
  and fails when the least arrival is below the budget. ``make
  flat-timing``, which ``make signoff`` runs, runs it in both modes at both
  corners. Before, the arrival was printed only with BOUNDARY=1 and
  compared with nothing.

Margin and cost
---------------

On the routed levels of the rebuild of release 1.1's flow (commit f79acd3,
the same figures as release 1.1: channel setup +12.7 ps at SS and hold
+4.2 ps at FF, top +45.1 and +9.8 ps), ``MODE=func CORNER=fast`` with the
new script read::

  boundary fast: earliest data at a partition input 37.5 ps after the partition's mean register clock, budget 30.0 ps (constraints/bwl_channel.func.sdc), margin 7.5 ps
  func   fast   SPEF       propagated         333.0          0.0          4.2
  PASS: flat timing func fast

The least is u_channel1's in_data (37.5 ps at the top's driver, 37.9 ps at
the first cell inside), then u_channel0's in_data (38.7 ps) and
u_channel1's coef_addr and coef_wdata (44.6 ps). The margin of the bound is
therefore 7.5 ps at FF on this top. The run took about 12 minutes, against
about 2 minutes without the pin-by-pin search, so the four runs of
``make flat-timing`` now take about 45 minutes; the other modes and
corners were not run on this build.

The cost in the partition, from the full build of commit 2b21f14, whose
channel differs from the rebuild only in the budget and the route steps
of runs/trunk_wire_5.rst: its tree stage inserted 2,102 hold buffers and
its global-route repair 86, as in the rebuild at 40 ps, and its slack at
the end of global routing was the same (-1.6 ps setup at SS, -11.2 ps hold
at FF). The lower budget added no hold cell up to the detailed route. The
in_data paths' own slack in that build was not read, and its ECO is
compared in runs/trunk_wire_5.rst.

The check on bad inputs
-----------------------

On the same databases, with ``CHANNEL_SDC`` naming a test input of
tests/cases/flat_budget/ in place of the partition's constraints:

- above_least.sdc (a least input delay of 60 ps): ``FAIL: earliest data at
  a partition input 37.5 ps after the partition's mean register clock,
  below its least input delay of 60.0 ps``, exit 1;
- no_budget.sdc (no least input delay): ``FAIL: no single least input
  delay on $channel_inputs in tests/cases/flat_budget/no_budget.sdc``,
  exit 1.
