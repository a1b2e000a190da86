Design review
=============

The plan was reviewed before any design work, against the requirements
alone, by working concrete cases through it. A second set of cases (S1 to
S6) came later from another reading of the plan and the requirements. Each
row gives the failing case, its severity, the fix that is now in the
specification or the reason for none, and the test or run that covers it.
Bench runs are named by their ``+test=`` argument.

Serious findings
----------------

.. list-table::
   :header-rows: 1
   :widths: 4 34 6 32 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - FIR history at rates 0 and 1. Every cycle reads, and a sample handed
       from one lane to the next was read by the upstream lane in its last
       cycle but needed by the downstream lane in its first, so the
       downstream read was stale.
     - serious
     - Two samples per word as new-end and old-end circular buffers per
       lane, and a sweep order with forwarding that writes every hand-over
       sample before it is read (specification, Long FIR history).
     - bench runs ``workload`` and ``rates`` at every rate against the
       reference model
   * - R2
     - Limiter-off latency. Counted pin to pin, the planned spare register
       made seven cycles against a limit of six.
     - serious
     - Five registers at deskew 0 and none in the channel.
     - ``bypass``, figure bypass_latency_cycles
   * - R3
     - APPLY restarted all four channels, so reloading one channel's shape
       corrupted the others for a whole FIR span (about 60 us at 1.25 MHz).
     - serious
     - Free-running phase counter per partition, cleared only by the clk_dsp
       reset. APPLY carries a channel mask and a start waits for the next
       wrap.
     - ``reconfig`` and ``phase``
   * - R4
     - Rate 0 read the middle half of a 256-tap shape, about 34 dB at the
       stopband edge instead of about 61.
     - serious
     - Shapes are either 128-tap designs for rate 0 or 256-tap designs for
       rates 1 to 4, loaded by rate class.
     - ``workload`` at rate 0 with its own 128-tap shape, model/filters.py
   * - R5
     - Deskew 63 read the address being written on the same edge, which the
       1R1W view leaves undefined.
     - serious
     - Deskew 0 uses a register beside the memories, and the memory delay is
       exactly d for d from 1 to 63.
     - ``deskew`` at 0, 1 and 63 cycles plus 7 samples
   * - R6
     - A reset of one domain during a register access: a toggle crossing
       replayed APPLY, a level handshake acknowledged the first access after
       reset with stale data, and a short rst_dsp_n pulse was missed, so
       reg_ack never came.
     - serious
     - Four-phase level handshakes idle in reset on both sides. rst_dsp_n
       reaches clk_reg through an asynchronous-assert synchronizer that ends a
       waiting access with reg_ack and reg_err.
     - ``reset_dsp`` and ``reset_reg``
   * - R7
     - After a reset of one domain the shadow and applied settings differed,
       so the next APPLY silently changed other channels.
     - serious
     - Readback of the applied settings from clk_dsp, listed reset values,
       channel-masked APPLY.
     - ``reset_dsp`` and ``reset_reg`` check readback and every channel
   * - R8
     - In shift the register port budget fell from 8 ns to 2 ns.
     - serious
     - Functional ports keep their budgets in both modes. The 20% rule is for
       scan ports only.
     - sign-off timing in both modes
   * - R9
     - scan_en went through partition boundary registers, which become scan
       flops, so nothing shifted.
     - serious
     - scan_en is a buffered net that no register carries.
     - scan shift simulation through every chain at both levels
   * - R10
     - The partition was sized at 53% before the scan swap, padding and
       halos, which left about 71% at placement.
     - serious
     - 53% is sign-off's utilization on the netlist after the scan swap, and
       the outline is sized from that netlist.
     - floorplan check on the placed partition
   * - R11
     - The north-east keep-out took the room of lane 3's deskew macros and
       output logic.
     - serious
     - East strip about 50 um, deskew macros on its west side, lane 3's
       shifter, output registers and pins south of the keep-out.
     - floorplan check, rule report
   * - R12
     - IR drop at about 3 W/mm2 with 40 um bumps as point feeds was
       estimated at 3 to 6%, and partition straps fed at sparse via stacks
       dropped about 0.8% unseen by either level.
     - serious
     - M8 and M9 mesh of 1.6 um straps at 10 um pitch or less, stacked vias
       to every partition M6 strap, pad-footprint feeds.
     - sign-off IR at both levels and the strap-drop script

Minor findings
--------------

Rate values 5 to 7 are refused with reg_err, the register port is
four-phase so an access cannot repeat, clock gates are open during reset,
the flow's SDC leaves scan_en free, coefficient macro outputs are registered
in each lane, LANES is set from the first synthesis, lane 0's bypass runs in
the south margin, the octave window registers are counted against their
estimate, the SRAM count follows LANES, and the minimax half-bands give
about 61 dB at 15 taps and 72 dB at 19 taps. The rows above name the runs
that cover the ones with behaviour.

Second set of cases
-------------------

.. list-table::
   :header-rows: 1
   :widths: 4 34 6 32 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - Reset synchronizers assert asynchronously, and synchronous logic
       sampled their output directly. A clk_dsp reset falling inside the
       setup window of a clk_reg edge could raise reg_ack without reg_err or
       leave the port state illegal.
     - serious
     - Every reset synchronizer is followed by two ordinary flops on its
       clock, and logic reads only the last one.
     - ``reset_dsp`` (short pulse during an access), structure of
       reset_synchronizer
   * - S2
     - An APPLY refused by a short clk_dsp reset was executed after the reset
       because the request level was still high.
     - serious
     - After a clk_dsp reset the clk_dsp half of every handshake accepts a
       request only after it has seen it low.
     - ``reset_dsp`` (short pulse during an APPLY that starts a channel)
   * - S3
     - A clk_reg reset during APPLY stopped running channels, since the held
       request was taken again with cleared shadows.
     - serious
     - A request that is high at the last clk_reg edge in reset is answered
       with reg_ack and reg_err, without effect.
     - ``reset_reg`` (reg_req held across the reset)
   * - S4
     - Coefficient loading after a stop succeeded or failed with the hidden
       phase counter, because the stop waited for the wrap.
     - serious
     - A stop takes effect on arrival, and coefficient access is refused from
       the moment a start arrives. The first RTL sent the partition no
       restart for a stop, so COEF stayed refused after it. Every APPLY now
       pulses restart.
     - ``reconfig`` (stop then load, start then load), ``regport``. The
       pending-start window (up to 256 cycles) is about as long as an APPLY
       and a COEF access together, so ``regport`` tries four alignments and
       notes when none met it
   * - S5
     - acq_valid had no rule after a restart and no path through the deskew.
     - serious
     - acq_valid is low from APPLY until every filter history is new, is
       delayed with the data, and needs both words used by the sample shifter.
     - ``rates``, ``deskew``
   * - S6
     - Sample coding, gain and overflow were not defined, so a full-scale
       square wave could wrap.
     - serious
     - Two's complement in and out, gain 32 in both paths, saturation at
       every unit output.
     - ``saturation``, model self-test

Review of the first layout
--------------------------

After the channel was routed and the top placed, the layout, the bench and
the sizes were read again against the plan. These findings were settled
before RTL freeze.

.. list-table::
   :header-rows: 1
   :widths: 4 34 6 32 24

   * - id
     - finding
     - severity
     - fix
     - covered by
   * - L1
     - The top's clk_dsp flops formed one chain of 3,909, three times as
       long as a partition chain, and it ended in the west strip far from
       its port on the south edge.
     - minor
     - The top's clk_dsp flops form chains 16, 18 and 19 (about 1,318 flops
       each) in upright bands that start and end near their ports on the
       south edge. scan_in and scan_out have 20 bits.
     - floorplan check (chain lengths and ends), ``scripts/scan_shift.sh``
   * - L2
     - Control mutants in the sequencer and the coefficient bridge
       survived the bench (75% caught at the top).
     - minor
     - The ``rates`` run takes every channel to rate 4 and resets the
       clk_reg side while the starts wait for the wrap, and ``reconfig``
       rewrites CONFIG in the same window. The remaining survivors change no
       port behaviour: clock-gate enables that only cost power, strobes into
       slots that hold samples from before a restart, and two equivalent
       mutants.
     - ``mutants``: 29 of 30 and 17 of 20 control mutants at the top
   * - L3
     - The worst top paths at global route ran from the deskew cycle
       registers through the sample shifter to the output register.
     - minor
     - No change. After global route and repair the path had 38.9 ps to
       spare, and the routed top has at least 76.1 ps on every setup path,
       so replicated select registers are not needed.
     - top routing run 5
   * - L4
     - The plan carried the requirements' cell estimates (28,000 and
       12,000), which the first synthesis exceeded by 25% and 39%.
     - minor
     - The plan gives the measured counts and their reasons, and the
       outlines are derived from them.
     - first synthesis

Review of the routed levels
---------------------------

After both levels were routed and signed off once, the sign-off misses were
read against the layout and the scripts. Each finding below was settled at
its cause, and its run records give the figures before and after.

.. list-table::
   :header-rows: 1
   :widths: 4 34 6 32 24

   * - id
     - finding
     - severity
     - fix
     - covered by
   * - P1
     - The top grid broke the deck's 0.64 um width on M6 and M7 (M6.W.2,
       M7.W.2): a stack from a 1.2 um M9 or a 1.6 um M8 strap leaves pads
       as wide as that strap.
     - serious
     - M9 straps of 0.6 um, no M8 straps and no stack from M8, V8 at a
       cut pitch of 0.114 um. The grid is judged by DRC at its own stage.
     - runs/pdn_bwl_top_2.rst (grid-stage DRC); top sign-off 2 has
       none of the grid's markers
   * - P2
     - The channels between the partitions had no via from M5 or M6 up to
       M8 or M9, and dropped 7.9%.
     - serious
     - The top's M6 straps meet every M9 strap, and the pdn stage counts
       the stacks in each region found from the partitions' outlines.
     - runs/pdn_bwl_top_2.rst, ``make placed-ir``; top sign-off 6 reads
       3.14% at the partitions' pins, where the drop analysis puts each
       partition's current on one node a pin (open, tool row);
       ``make strap-drop`` reads 0.096%
   * - P3
     - Two supply-to-signal shorts on M4 near the deskew register files,
       where the database holds no metal.
     - serious
     - The GDS merge joined the channel's and the top's via cells of one
       name. flow/gds.py renames the level's via cells and fails if a
       block adds shapes to them.
     - runs/lvs_bwl_top_1.rst; top sign-off 2, LVS clean
   * - P4
     - Hold at FF in both levels after a hold ECO that rerouted the whole
       level, and clock skew of 77 ps in the channel after the leaf split.
     - serious
     - The hold ECO reroutes only the nets near its new cells. The tree is
       built with clusters of 24 sinks within 20 um, which brought the
       registers' latency spread after the split from 96 to 77 ps at
       placement (the -balance_levels flag given with it is obsolete and
       did nothing, runs/cts_top_ports_1.rst).
     - channel sign-off 9 (hold +3.4 ps, skew 71 ps); top sign-off 6 (hold
       +9.4 ps, skew 51 ps, port skew 27.6 ps after the tree was built
       without obstruction awareness and padded at its leaves,
       runs/cts_top_ports_1.rst)
   * - P5
     - Clock-trunk wire below its layers in both levels, partly into the
       partition's clock pin on M5.
     - minor
     - The partition's clock pin is on M6. The rule report splits the
       remaining pieces into pin access and wire between cells. At the top,
       lifted trunk guides that land on tracks covered by a reserved M7
       stripe or the M6 straps move to the nearest free tracks, and trunk
       buffers move off the stripes (runs/trunk_wire_2.rst).
     - rule report, runs/trunk_wire_1.rst and runs/trunk_wire_2.rst; 100.2
       um in the channel and 92.4 um at the top in own checks round 6 (the
       fifth make signoff, with the buffer move), against 181.9 um at the
       top in round 5 and 364.0 um in round 4 (open, four attempts at each
       level); after release 1.0, trunk-fed pins placed clear of the
       straps, abutted padding chains and the partition's 40 ps input
       budget gave 74.2 um in the channel and 31.9 um at the top after
       their ECOs on copies of its build (runs/trunk_wire_3.rst); release
       1.1, with these steps in the flow, reads 74.2 um in the channel and
       23.7 um at the top (own checks round 8, runs/release_1_1.rst); the
       channel's trunk nets routed first with fixed wires gave 63.2 um
       before the ECO, against 54.1 um, since the octave decimator's
       window-gate trunks share one M6 row (runs/trunk_wire_4.rst); trunk
       nets alone on M5-M6 found no route, a free track for each guide
       segment gave 57.5 um, and the ECO that keeps fixed trunk wires
       added none (57.5 um before and after it, runs/trunk_wire_5.rst)
   * - P6
     - Signal slew over 320 ps on about 40 top pins after the full global
       route that follows repair.
     - serious
     - A second repair_design on that route's parasitics, with an
       incremental route of the nets it changes.
     - top sign-off 3 (46 pins, as the ECO did not run on slew); top
       sign-off 4, 0 pins after the ECO that repairs on the extracted
       parasitics (runs/make_signoff_3.rst)
   * - P7
     - One top clock pin at 73.3 ps on a leaf net of 51 x 32 um.
     - serious
     - Leaf nets split in 20 um tiles.
     - top sign-off 6, 26.9 ps
   * - P8
     - Channel VSS drop 0.62% at two trunk buffers on a row end cut by an
       SRAM halo.
     - serious
     - Buffers that drive buffers move 3 um clear of a macro's halo.
     - channel sign-off 7, 0.35%, after the move was extended to buffers
       placed over an SRAM
   * - P9
     - Four top mutants survived, judged unobservable by reading only.
     - minor
     - Survivor 1 is proved equivalent at the partition. The bench gained
       reset_sweep, 293 clk_dsp resets in mid-traffic, which the other
       three still pass: they change partition words only while out_valid
       is low, which the top shows as zeros.
     - runs/mutants_round2.rst, ``formal/launch_proof.sh``; the proof
       attempt for 96, 100 and 103 gives no verdict within an hour, nor
       its channel jobs within 9,000 s (runs/mutants_round3.rst, open)
   * - P10
     - ``make signoff`` had never run as one command from an empty build.
     - minor
     - It now runs every step and fails at the end with what failed.
     - runs/make_signoff_2.rst to runs/make_signoff_5.rst, one run each
       without a stop
   * - P11
     - Flat timing missed hold at SS by 1.3 ps from the port scan_in[16]
       into u_bridge/acknowledge/SI, which the top's sign-off meets by
       20.1 ps.
     - minor
     - The path is the same in both runs, and only its input delay's
       reference differed: the flat run took the partitions' registers into
       the mean clock arrival, and launched the input 21.4 ps earlier than
       the top's own reference register does. The flat check now leaves
       them out, as the top's sign-off does.
     - own checks round 4 (rerun of flat timing, hold +13.7 ps at SS);
       own checks round 5, the same figures inside the fourth make signoff;
       round 6, hold +13.2 ps at SS in the fifth

Review of release 1.0
---------------------

Two findings of the review of the release candidate, each with the record
that covers it.

.. list-table::
   :header-rows: 1
   :widths: 4 34 6 32 24

   * - id
     - finding
     - severity
     - fix
     - covered by
   * - F1
     - The IR tool row said, on reading alone, that the drop analysis feeds
       each partition's current at the middle of each supply pin.
     - minor
     - The row now rests on the run's own files (top sign-off 7).
       ir/VDD.voltage.csv gives ``u_channel3,VDD,M1,197.5860,175.8810,0.678034``,
       22.0 mV below 0.7 V at the partition's centre. In ir/VDD.current.csv
       the M6 node at x 197.586 on each of the partition's six VDD pins
       draws 13.0 mA; for the pin at y 178.581 the lines are
       ``M6,196.7200,178.5810,M6,197.5860,178.5810,9.751e-03`` and
       ``M6,197.5860,178.5810,M6,201.8400,178.5810,3.266e-03``. The stacks
       beside it are ``M6,196.7200,178.5810,M7,196.7200,178.5810,8.377e-03``
       (0.866 um west) and ``M6,201.8400,178.5810,M7,201.8400,178.5810,2.806e-03``
       (4.254 um east). With the 0.38 ohm per square that sign-off's script
       sets for M6 and the pin's 0.288 um width, the last 0.866 um into
       the node drops 11.1 mV and the 4.254 um from the east 18.3 mV, so
       the stacks sit 10.9 mV and 3.7 mV below 0.7 V, about 1.3 ohm a
       stack. One stack pitch west, ``M6,191.6000,178.5810,M7,191.6000,178.5810,1.181e-03``
       carries 1.181 mA, which at that resistance is a drop of about
       1.5 mV (0.2%). The files hold no voltage of a strap node, so the
       stack figures are derived from their currents and the script's
       resistances, not read.
     - runs/release_1_0.rst (IR tool row); signoff/pending, bwl_top:ir
   * - F2
     - The rule report leaves out trunk pieces under 1 um as pin access
       and via landings, and neither the plan nor the report said so.
     - minor
     - The plan states the rule and its reason (a trunk net leaves its
       layers only through the via stack onto a cell's input pin, which
       needs a short enclosure or access piece at each cut), and the
       report prints the count and total length of what it leaves out, at
       both levels.
     - release 1.0's rule report: 2,013 pieces of 324.8 um in the
       channel, 2,304 of 410.6 um at the top (runs/release_1_0.rst)

Review of release 1.1
---------------------

Three findings of the review of release 1.1, each with the record that
covers it.

.. list-table::
   :header-rows: 1
   :widths: 4 34 6 32 24

   * - id
     - finding
     - severity
     - fix
     - covered by
   * - G1
     - The partition's least input delay of 40 ps was not a bound: release
       1.1's own flat run at FF put u_channel1's in_data at 37.5 ps after
       the partition's mean register clock.
     - serious
     - The flat-timing check of every ``make signoff`` reports the least
       arrival at the partition inputs against the partition's budget in
       both modes at both corners and fails when it is below. The
       partition took 30 ps first; a full build with it read 20.1 ps in
       shift at FF, so it now takes 10 ps in all three of its constraint
       files and its sign-off configuration.
     - runs/input_budget_1.rst: 37.5 ps against 30 ps (margin 7.5 ps) on a
       rebuild of release 1.1's flow at FF in func; the check fails on a
       budget of 60 ps and on constraints without a budget
       (runs/checks_fail_once.rst); runs/input_budget_2.rst: 27.0 and 20.1
       ps against 30 ps on the build of commit 2b21f14, failing;
       runs/release_1_2.rst: 19.2 and 11.4 ps against 10 ps (margin 1.4
       ps), passing; the least arrival fell with each lower budget, so the
       margin is not stable and the top's launch is held only by the check
   * - G2
     - Top setup fell from +61.8 to +45.1 ps at SS in release 1.1, and its
       worst path was not recorded.
     - minor
     - The path is read: the deskew's cycle count decoded into the sample
       shifter's select, through a BUFx10 of 78 loads and a BUFx6f of 42,
       780.5 ps from the launch clock pin, met with three abutted padding
       buffers (62.9 ps) at the capture clock's leaf. Release 1.0 was not
       rebuilt, so the share of the abutted chains in the loss is not
       measured.
     - runs/top_setup_1_1.rst (open as to release 1.0's path)
   * - G3
     - flow/route.tcl runs the detailed router at 8 threads whatever
       THREADS is, and neither the script nor the README said so.
     - minor
     - Both say so, and that a build repeats a recorded one exactly only
       at 8 router threads.
     - flow/route.tcl, README (Commands)

Review of release 1.2
---------------------

Three findings of the review of release 1.2, each with the record that
covers it.

.. list-table::
   :header-rows: 1
   :widths: 4 34 6 32 24

   * - id
     - finding
     - severity
     - fix
     - covered by
   * - H1
     - The top's functional models gave clk_dsp a clock-tree path of
       146.8 to 154.6 ps at SS, where sign-off reads a mean arrival of
       400 ps at the top's port registers; a chip balanced against them
       would be 250 ps off.
     - serious
     - The cause is read: write_timing_model took the partitions' clock
       pins for sinks and wrote the arrival there without the partitions'
       own trees. The writer now writes the least and greatest arrival at
       every register of the level, a partition counted at its pin plus
       its view's clock-tree path, and ``make handoff`` checks every
       model's clock-tree paths and port arcs against the routed level
       within 5 ps. The partition's views no longer carry clock-to-output
       arcs up to 15.9 ps late.
     - runs/handoff_models_1.rst: clk_dsp 336.85 to 432.29 ps at SS on
       release 1.2's databases, all twelve models passing; the check fails
       on release 1.2's model (146.85 against 336.85 ps).
       runs/release_1_3.rst: release 1.3's top models give clk_dsp 325.8
       to 444.8 ps at SS, where sign-off reads a mean of 420.2 ps at the
       top's port registers, and all 24 model checks of both levels pass
   * - H2
     - The top's release 1.2 manifest reads "with local changes", because
       the channel's record run had rewritten runs/signoff.csv in the same
       checkout.
     - minor
     - scripts/release.sh runs the hand-off of both levels from the
       unchanged checkout before any record run, fails when a manifest
       reads local changes, and runs the record and release runs in a
       checkout of their own outside the build folder.
     - runs/release_1_3.rst: both manifests of release 1.3 read its
       commit without local changes; the record and release runs ran in
       checkouts of their own beside the make run's, as scripts/release.sh
       now places them
   * - H3
     - The top's worst setup path of release 1.2 (+31.8 ps at SS, against
       +45.1 ps in release 1.1) was not read.
     - minor
     - The path is read: a clk_reg to clk_dsp crossing under its 909 ps
       maximum delay, which met by +121.7 ps before the ECO. The ECO's
       long-wire repair put a BUFx2 at the head of a 99 um net that a
       BUFx16f had driven, 90 ps more on the path. The clk_dsp path that
       set release 1.1's figure reads +37.2 ps after the ECO. The ECO now
       repairs setup after its electrical repair, but it does not act on
       this path: the new buffer's net has no parasitics until extraction
       (EST-0027), and the path reads above the 5 ps margin there. A
       buffer as strong as the driver before it would recover the 90 ps;
       it was not tried. In release 1.3 the finished top met setup, hold
       and every electrical limit, so no ECO ran: the crossing reads
       +125.8 ps, and the worst setup path, +68.0 ps at SS, runs inside
       lane 0 from the deskew count to the output register.
     - runs/trunk_wire_7.rst (worst setup path at SS); a copy of the top
       with the ECO's setup step read "No setup violations found";
       runs/release_1_3.rst (top sign-off of release 1.3)

Review of release 1.3
---------------------

Findings of the account of release 1.3, each with the record that covers
it. The work on them is not finished.

.. list-table::
   :header-rows: 1
   :widths: 4 34 6 32 24

   * - id
     - finding
     - severity
     - fix
     - covered by
   * - J1
     - The channel met setup at SS by 0.3 ps, on in_data paths that each
       carried two HB4xp67 (about 240 ps at SS) where they lacked 35 to
       46 ps of hold at FF.
     - serious
     - The in_data registers sat at the far end of the tree, about 40 ps
       after the register that their input delay refers to, and hold
       repair pads with HB4xp67 only. Hold cells are now trimmed to the
       least delay that keeps the margin with 5 ps over it, the ECO's new
       cells too, and the input capture leaves take their clock one level
       higher. A trimmed ECO on a routed trial channel signed off at
       +15.5 ps of setup; the full flow is not signed off yet.
     - runs/hold_account_1.rst, runs/recovery_1.rst
   * - J2
     - The block carried 13,172 hold cells, 4 x 2,736 a channel and 2,228
       at the top, where repair_timing's log lines suggested about 8,500.
     - serious
     - Classed by cause: shift paths between clock leaves and SRAM inputs
       clocked late in the channel, the ADC capture and partition outputs
       at the top, and a 12 ps margin on every top path. Chains are
       reordered by leaf after the tree, SRAM clocks hang two levels up,
       and the top's margin is 5 ps with 7 ps more only on the partition
       boundary. Trial builds ended with 744 to 787 a channel and 1,499 at
       the top; the top is not halved.
     - runs/hold_account_1.rst, runs/recovery_1.rst
   * - J3
     - The top's tree of release 1.3 has 392 trunk nets against 559 in
       release 1.2.
     - minor
     - Read after the recovery: the trunk nets follow the leaf padding,
       since each padding buffer makes one more. Padded by tree node (K4),
       the top has 149.
     - runs/trunk_wire_9.rst

Faults found after release 1.3
------------------------------

Faults found at the ports and in the sign-off configuration after release
1.3, each with the change and the run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 4 34 6 32 24

   * - id
     - finding
     - severity
     - fix
     - covered by
   * - K1
     - A restart that reached a filling channel one or two cycles before its
       first out_valid let one or two words of the previous run out with
       acq_valid high. The lane armed on any low limiter valid after the
       APPLY, including a low of the old run seen before the restart had
       reached the partition's out_valid register.
     - critical
     - The partition sends its run parity (``out_run``) with ``out_valid``,
       and the lane takes a limiter word as valid only when that parity
       equals the parity of the restarts it has sent. This holds whatever
       the partition's delay from restart to out_valid.
     - ``restart_fill`` (fails before the change at 2 and 1 cycles before
       the first out_valid, at rates 0 and 1), runs/acq_valid_repair.rst
   * - K2
     - The top's two tool rows opened the whole DRC and IR checks, so a
       marker of any other rule, or a drop at the top's own cells, would
       also have read OPEN.
     - serious
     - The DRC row names rule M4.W.3 alone. ``make strap-drop`` also judges
       the top's own cells from sign-off's voltage files against the top's
       2.5% share (scripts/top_cell_drop.py).
     - runs/acq_valid_repair.rst, runs/checks_fail_once.rst
   * - K3
     - The specification gave the COEF address as a constant, the clk_dsp
       side's load one edge late, and left out the reset edges, the reset
       limit on stopped clocks, the clk_reg limit and the four-lane figures.
     - minor
     - Corrected in the interface, the plan and the integration notes.
     - none (documents only)
   * - K4
     - The top's clock-trunk wire below M6 rose from 8.4 to 23.7 um, with
       507 leaf padding buffers against 292 and the clock tree's power from
       6.22 to 7.77 mW. Before padding the leaves spread from 419.2 to
       612.5 ps at SS, the latest on one repeater of lane 0's east
       registers, whose level-3 net also carries a deskew SRAM's clock
       175 um away.
     - serious
     - Each padding round puts one buffer ahead of the highest tree node
       whose leaves are all early, not one ahead of every early leaf: 57
       buffers and 149 trunk nets at the same mean arrival. The trunk wire
       that is left sits on the tree's level-3 and level-4 nets, and the
       target of 8.4 um is not met.
     - runs/trunk_wire_9.rst
   * - K5
     - The top's trunk nets, routed with the signals, left their M6 and M7
       guides where a lower path saved vias: M5 and M3 descents to a pin
       up to 3.9 um long, and M3 joins between a leaf-split buffer and the
       leaf buffers in its column, 16.6 um below M6 in 9 nets. The
       channel's figure moved from 26.4 to 27.8 um with its flow
       unchanged, as its detailed route did not repeat.
     - serious
     - Both levels route their trunk nets alone before the signals, with
       the layers below the trunk layers closed but within 0.2 um of each
       trunk pin, and keep their wires fixed: 0.0 um at the top, 7.7 um
       in the channel, all of it inside the windows.
     - rule report; runs/trunk_wire_10.rst
