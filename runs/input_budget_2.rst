The partition's input budget at 10 ps
=====================================

runs/input_budget_1.rst brought the partition's least input delay from 40
to 30 ps and made the flat-timing check fail when the top's earliest
arrival at a partition input falls below it. That record read the bound
in one mode at one corner (func at FF, 37.5 ps on a rebuild of release
1.1). This record reads it in all four on the full build of commit
2b21f14, whose flow carries the 30 ps budget, and takes the budget down to
10 ps.

The four runs side by side
--------------------------

``make flat-timing`` now starts its four mode and corner runs side by
side, each with its own log and exit code in build/signoff/flat/, and
fails when a run fails or leaves no exit code. On the routed levels of the
2b21f14 build, run in that build's clone with the new flow/project.mk, the
four took 6 min 43 s together (21 min 54 s of CPU time), against about 12
minutes each one after the other.

The bound on the 2b21f14 build
------------------------------

The run failed at FF in both modes::

  boundary slow: earliest data at a partition input 56.0 ps after the partition's mean register clock, budget 30.0 ps (constraints/bwl_channel.func.sdc), margin 26.0 ps
  boundary fast: earliest data at a partition input 27.0 ps after the partition's mean register clock, budget 30.0 ps (constraints/bwl_channel.func.sdc), margin -3.0 ps
  boundary slow: earliest data at a partition input 52.8 ps after the partition's mean register clock, budget 30.0 ps (constraints/bwl_channel.shift.sdc), margin 22.8 ps
  boundary fast: earliest data at a partition input 20.1 ps after the partition's mean register clock, budget 30.0 ps (constraints/bwl_channel.shift.sdc), margin -9.9 ps

Slack met everywhere (func: setup +8.5 ps at SS, hold +3.8 ps at FF;
shift: +63.9 and +3.8 ps). The least pin at FF is u_channel0's in_data in
both modes, then u_channel1's (23.0 ps in shift), u_channel3's (27.1 ps)
and u_channel2's (28.0 ps). The shift figures are 6.9 ps below the func
ones because each partition's mean register clock is 6.9 ps later in shift
(u_channel0: 249.0 ps in func, 255.9 ps in shift), with the same data
arrival.

The earliest path into u_channel0's in_data in func at FF, read with
``report_checks -through [get_pins u_channel0/in_data*] -path_delay min``
in the same flat session: u_capture/capture_data[9], clocked at 237.4 ps
through the top's leaf padding chain, its clock-to-output (35.4 ps) and an
inverter (5.6 ps) reach the pin at 279.5 ps; inside the partition a hold
cell (HB4xp67, 42.4 ps) and the input buffer lead to in_data_q[9], whose
clock arrives at 278.6 ps, 29.6 ps after the partition's mean. Flat hold
through that pin meets by 43.9 ps, and by 43.9 to 83.3 ps through the 80
in_data pins of u_channel0 (45.9 ps at least on u_channel1). The top
itself put no hold cell on the path; the arrival is its launch register's
clock against the partition's registers.

In release 1.1 the least was 37.5 ps, also on a path into in_data. The
lower budget added no hold cell in the partition up to its detailed route
(runs/input_budget_1.rst), so the fall of about 10 ps lies in the clock
arrivals of the two levels against each other: the 2b21f14 build routed
the partition's clock differently (its guide move, runs/trunk_wire_5.rst),
and the top's tree was built again against the partition's new views. The
path of release 1.1 was not read clock pin by clock pin, so the share of
each level is not known. A budget can stand only below what the top's
launch gives from build to build.

The budget
----------

The partition now takes 10 ps as the least input delay of its functional
inputs in its three constraint files (flow, func and shift) and in its
sign-off configuration (``input_ns = [0.010, 0.545]``), 10.1 ps below the
least of the 2b21f14 build (20.1 ps, shift at FF) and 27.5 ps below release
1.1's func figure. The partition's hold repair then sees data 20 ps earlier
at every functional input. Its cost in hold cells and in setup on the
in_data paths is read from the release build that first carries it
(runs/release_1_2.rst).

Cost, from the release 1.2 run
------------------------------

The release 1.2 run (runs/release_1_2.rst) carries the 10 ps budget. Its
channel's tree stage inserted 1,979 hold buffers, its global-route repair
84 and its ECO 71, against 2,102, 86 and 50 in the build of 2b21f14 at 30
ps, so the count did not rise; the cells on the input paths were read only
for the two paths below. Its worst setup paths at SS now run from the partition's inputs:
coef_wdata[2] and in_data[63] each pass two HB4xp67 hold cells of 114 to
123 ps at SS between the pin and their first register, and meet by 5.9 ps
in the flow's final report (channel sign-off 12: +5.8 ps), where release
1.1's channel met by 12.7 ps. Hold at FF is +3.9 ps (release 1.1: +4.2
ps).

The release run's flat timing passes the bound in all four runs, but at
FF with 9.2 ps of margin in func (19.2 ps) and 1.4 ps in shift (11.4 ps),
both on u_channel0's in_data (runs/release_1_2.rst). The top's earliest
arrival fell again with the lower budget: 37.5 ps at 40 ps (func), 20.1 ps
at 30 ps and 11.4 ps at 10 ps (shift). It follows what the partition's
timing views allow, so the budget is a bound only through this check, and
its margin is not stable from build to build. Holding the top's launch to
the budget, for example by a partition view whose hold check at its
inputs is the budget itself, was not tried.
