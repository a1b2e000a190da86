Hand-off models: clock-tree paths of the top
=============================================

Release 1.2's top functional models give clk_dsp a clock-tree path of
146.8 to 154.6 ps at SS, where sign-off reads a mean arrival of 400 ps at
the top's port registers. This record reads the cause, fixes the model
writer (flow/handoff_liberty.tcl) and checks every model of both levels
against the routed levels with a new hand-off check
(scripts/handoff_models.tcl). All runs read release 1.2's final databases
and SPEF (commit 7339e5e, runs/release_1_2.rst) in a separate build folder.

Cause
-----

The writer's session loads the mode's SDC without the driving cell, so
both clocks are propagated. write_timing_model then times the level
without derating, takes every register clock pin as a clock-tree sink,
including the partitions' clk_dsp pins, ranks them with the partition's
own clock-tree path added, and writes only the arrival at the winning pin.
In the writer's session at func SS::

  report_clock_latency -include_internal_latency
   146.85         network latency u_channel2/clk_dsp
           154.58 network latency u_channel0/clk_dsp
   190.00  277.71 internal clock latency
   336.85  432.29 latency

The model's 146.85 and 154.58 ps are the two pin arrivals. The top's own
registers lie at 367.39 ps (gen_lane[1].u_deskew/zero_word[58]) to 413.71
ps (gen_lane[0].u_deskew/zero_word[84]) in the same session. Release 1.1's
models gave 125 to 416 ps; its build was not read again, and our reading
is that its maximum was a top register only because no partition pin plus
partition tree exceeded it then.

Fix
---

After write_timing_model the writer times the level again without
derating, takes the least and greatest arrival of each clock at every
register of the level, a partition's clock pin counted with its view's own
clock-tree path (flow/clock_trees.tcl), and writes those figures into the
model's min_clock_tree_path and max_clock_tree_path groups. It stops when
a figure is missing.

The partition's own views (flow/views.tcl) ran report_clock_latency with
derating before write_timing_model, and the cached derated timing made
every clock-to-output arc up to 15.9 ps late (out_valid 553.30 ps against
538.69 ps at 5.76 fF, SS). The view is now written before the report; the
view written so from release 1.2's channel gives 538.69 ps.

Check
-----

``make handoff`` runs scripts/handoff_models.tcl on each of the level's
six models after writing them. It times the routed level of the same mode
and corner as the writer does and compares, for each clock, the min and
max rising clock-tree paths with the least and greatest register arrival,
and the inputs with the greatest and least setup and the slowest and
fastest outputs (at the table point nearest 5 fF) with the routed paths.
The tolerance is 5 ps, under 1% of the 909 ps period and a quarter of what
the 5% derating moves a 400 ps tree. A model, pin or figure that cannot be
read fails.

On release 1.2's top model (tests/cases/handoff_models/partition_sinks.lib,
cut to ten pins) it fails::

  FAIL partition_sinks.lib clk_dsp min_clock_tree_path rise: model 146.85 ps, routed 336.85 ps (u_channel2/clk_dsp)
  FAIL partition_sinks.lib clk_dsp max_clock_tree_path rise: model 154.58 ps, routed 432.29 ps (u_channel0/clk_dsp)
  handoff models: partition_sinks.lib fails 2 figures

With the fixed writer all twelve models pass, 72 figures at the top and 36
in the channel; every port arc agrees within 0.04 ps. Rising clock-tree
paths, the same in both modes:

===========  =======  ======  ======================  ======================
level        clock    corner  release 1.2 model, ps   fixed model and routed
===========  =======  ======  ======================  ======================
bwl_channel  clk_dsp  SS      190.00 to 277.71        190.00 to 277.71
bwl_channel  clk_dsp  TT      142.75 to 217.23        142.75 to 217.23
bwl_channel  clk_dsp  FF      115.05 to 183.75        115.05 to 183.75
bwl_top      clk_dsp  SS      146.85 to 154.58        336.85 to 432.29
bwl_top      clk_dsp  TT      111.85 to 119.17        254.60 to 336.39
bwl_top      clk_dsp  FF      91.84 to 98.68          206.89 to 282.43
bwl_top      clk_reg  SS      108.94 to 128.42        108.94 to 128.42
bwl_top      clk_reg  TT      82.58 to 97.49          82.58 to 97.49
bwl_top      clk_reg  FF      67.51 to 80.01          67.51 to 80.01
===========  =======  ======  ======================  ======================

At SS, with derating and the driving cell as sign-off times it, the mean
clk_dsp arrival at the top's port registers is 399.81 ps. The channel's
maximum is an SRAM clock pin (277.71 ps, against 264.63 ps at its latest
register).

Not checked
-----------

Falling edges (410.7 to 464.5 ps for clk_dsp at SS at the top), hold
arcs, and the handoff target's stop on a failing model (only the script's
exit code was seen to fail). Both levels' ``make handoff`` ended with an
error on the rule report's trunk wire after writing every view, as in
release 1.2.
