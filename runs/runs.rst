Runs
====

One row per run that decided something. Slack is in ps at the slow corner
(setup) and the fast corner (hold). Placement runs use ideal clocks and
placement parasitics, routed runs the extracted SPEF. Area is the standard
cell area. Each run has its record in this folder.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - area um2
     - record
   * - synthesis 1
     - both
     - netlist
     -
     -
     -
     -
     -
     - 5,131 / 2,560
     - first_synthesis.rst
   * - channel place 1
     - bwl_channel
     - placed, abstract
     - +5.3
     - 0
     - +8.6
     - 0 (trial route)
     -
     - 5,131 at start
     - bwl_channel_placement.rst
   * - top place 1
     - bwl_top
     - placed
     - +72.6
     - 0
     -
     - 24,271 (trial route)
     -
     -
     - bwl_top_placement.rst
   * - top place 2
     - bwl_top
     - placed
     - -371.7
     - -74,300
     -
     - 1,318 (trial route)
     -
     -
     - bwl_top_placement.rst
   * - top place 3
     - bwl_top
     - placed
     - +33.6
     - 0
     - +10.4
     - 571 (trial route)
     -
     -
     - bwl_top_placement.rst
   * - top place 4 (2:1 outline)
     - bwl_top
     - placed
     - +73.5
     - 0
     - +10.3
     - 738 (trial route)
     -
     -
     - bwl_top_placement.rst
   * - channel route 1
     - bwl_channel
     - GDS, views
     - +19.1
     - 0
     - +6.1
     - 0
     - 0
     - 5,581
     - route_bwl_channel_1.rst
   * - channel sign-off 1
     - bwl_channel
     - sign-off, FAIL
     - +19.2
     - 0
     - -17.3
     -
     - pass
     -
     - signoff_bwl_channel_1.rst
   * - channel sign-off 2
     - bwl_channel
     - sign-off, FAIL (clocks, ir)
     - +19.1
     - 0
     - +6.1
     -
     - pass
     - 5,581
     - signoff_bwl_channel_2.rst
   * - channel route 2
     - bwl_channel
     - routed, hold ECO started
     - +23.1
     - 0
     - -3.9
     - 0
     - 0
     - 5,510
     - route_bwl_channel_2.rst
   * - channel sign-off 3
     - bwl_channel
     - sign-off, FAIL (slack, clocks)
     - +23.1
     - 0
     - -3.9
     -
     - pass
     - 5,510
     - signoff_bwl_channel_3.rst
   * - top route 1
     - bwl_top
     - global route
     - -913.3
     - -119,411
     - -312.8
     - 0 (after 98 passes)
     -
     -
     - route_bwl_top_1.rst
   * - top route 2
     - bwl_top
     - global route (diagnosis)
     - +8.3
     - 0
     - +5.0
     - 0
     -
     -
     - route_bwl_top_2.rst
   * - channel route 3
     - bwl_channel
     - routed, hold ECO run
     - +5.9
     - 0
     - -1.3
     - 0
     - 0
     - 5,574
     - route_bwl_channel_3.rst
   * - channel route 3, ECO
     - bwl_channel
     - hold ECO (full reroute)
     - +5.5
     - 0
     - -6.3
     - 0
     - 0
     - 5,574
     - route_bwl_channel_3.rst
   * - channel sign-off 4
     - bwl_channel
     - sign-off, FAIL (ir; slack open)
     - +5.3
     - 0
     - -6.3
     -
     - pass
     - 5,574
     - signoff_bwl_channel_4.rst
   * - channel ECO trial 1
     - bwl_channel
     - local hold ECO on a copy
     - +5.9
     - 0
     - +1.5
     -
     - 0
     -
     - eco_bwl_channel_1.rst
   * - top place 5
     - bwl_top
     - placed, from the placed abstract
     - +87
     - 0
     -
     -
     -
     -
     - route_bwl_top_3.rst
   * - top route 3
     - bwl_top
     - global route, channel views before ECO
     - +11.0
     - 0
     - -8.5
     - 0
     -
     -
     - route_bwl_top_3.rst
   * - top route 4
     - bwl_top
     - detailed route, stopped (4 shorts)
     - +38.9
     - 0
     - +1.6
     - 0
     - 4
     -
     - route_bwl_top_3.rst
   * - top route 5
     - bwl_top
     - routed, hold ECO, GDS
     - +76.1
     - 0
     - -2.7
     - 0
     - 0
     - 3,311
     - route_bwl_top_3.rst
   * - top sign-off 1
     - bwl_top
     - sign-off, FAIL (drc; ir, lvs, slack, clocks, electrical open)
     - +76.1
     - 0
     - -2.7
     -
     - 77,732
     - 3,311
     - signoff_bwl_top_1.rst
   * - own checks, routed
     - both
     - flat timing, rules, strap drop, scan shift
     - +24.9 flat
     - 0
     - -6.8 flat
     -
     -
     -
     - own_checks_routed.rst
   * - hand-off 1
     - both
     - views and rule report
     -
     -
     -
     -
     -
     -
     - handoff_1.rst
   * - top tree trial
     - bwl_top
     - clock tree on a copy, leaf tiles
     - +90.9
     - 0
     - +4.4
     -
     -
     -
     - cts_leaf_tiles.rst
   * - top grid trials
     - bwl_top
     - grid stage, GDS without cells, deck's M4 to M9 rules
     -
     -
     -
     -
     - 0 judged (was 2,341)
     -
     - pdn_bwl_top_2.rst
   * - top LVS cause
     - bwl_top
     - top routing 5 streamed again
     -
     -
     -
     -
     -
     -
     - lvs_bwl_top_1.rst
   * - channel tree trials
     - bwl_channel
     - clock tree on the placed channel, five variants
     -
     -
     -
     -
     -
     -
     - cts_balance_1.rst
   * - channel routing 4
     - bwl_channel
     - routed, hold ECO (first make signoff)
     - +4.6
     - 0
     - +2.7
     - 0
     - 0
     - 5,594
     - make_signoff_1.rst
   * - channel sign-off 5
     - bwl_channel
     - sign-off, FAIL (drc 1 marker; ir open)
     - +3.3
     - 0
     - +2.7
     -
     - 1
     - 5,594
     - signoff_bwl_channel_5.rst
   * - trunk guide trial
     - bwl_channel
     - detailed route on a copy of routing 4's global route
     -
     -
     -
     -
     - 0
     -
     - trunk_wire_1.rst
   * - top routing 6
     - bwl_top
     - routed, hold ECO (first make signoff)
     - -13.3
     - -43.4
     - -0.0
     - 0
     - 0
     -
     - make_signoff_1.rst
   * - top sign-off 2
     - bwl_top
     - sign-off, FAIL (lvs row; ir, drc, slack, clocks, electrical open)
     - -10.9
     - -29.4
     - -0.01
     -
     - 2,048
     -
     - signoff_bwl_top_2.rst
   * - own checks, round 2
     - both
     - flat timing, rules, strap drop, scan shift, four-state
     - -17.4 flat
     - -83.1 flat
     - -2.3 flat
     -
     -
     -
     - own_checks_round2.rst
   * - top tree trials
     - bwl_top
     - clock tree on the placed top, four variants
     -
     -
     -
     -
     -
     -
     - cts_top_ports_1.rst
   * - channel routing 5
     - bwl_channel
     - routed, hold ECO at the second try (second make signoff)
     - +1.9
     - 0
     - +3.4
     - 0
     - 0
     - 5,609
     - make_signoff_2.rst
   * - channel sign-off 6
     - bwl_channel
     - sign-off, OPEN (record); then PASS with --record
     - +1.0
     - 0
     - +3.4
     -
     - 0
     - 5,609
     - signoff_bwl_channel_6.rst
   * - top routing 7
     - bwl_top
     - routed, no ECO needed (second make signoff)
     - +47.8
     - 0
     - +4.7
     - 0
     - 0
     - 3,607
     - make_signoff_2.rst
   * - top sign-off 3
     - bwl_top
     - sign-off, FAIL (electrical, levels row; ir, drc tool rows; record)
     - +47.8
     - 0
     - +4.7
     -
     - 1,857
     - 3,607
     - signoff_bwl_top_3.rst
   * - own checks, round 3
     - both
     - flat timing, rules, strap drop, nested pins, scan shift, four-state
     - +13.2 flat
     - 0 flat
     - -0.4 flat
     -
     -
     -
     - own_checks_round3.rst
   * - mutants, round 3
     - bwl_top
     - proof attempt for survivors 96, 100 and 103, no verdict
     -
     -
     -
     -
     -
     -
     - mutants_round3.rst
   * - channel routing 6
     - bwl_channel
     - routed, hold ECO of 58 cells at the second try (third make signoff)
     - +1.9
     - 0
     - +3.4
     - 0
     - 0
     - 5,609
     - make_signoff_3.rst
   * - channel sign-off 7
     - bwl_channel
     - sign-off, PASS
     - +1.0
     - 0
     - +3.4
     -
     - 0
     - 5,609
     - signoff_bwl_channel_7.rst
   * - top routing 8
     - bwl_top
     - routed, ECO of 11 slew and 63 hold buffers (third make signoff)
     - +56.4
     - 0
     - +10.0
     - 0
     - 0
     - 3,616
     - make_signoff_3.rst
   * - top sign-off 4
     - bwl_top
     - sign-off, OPEN (ir, drc tool rows; record)
     - +56.4
     - 0
     - +9.9
     -
     - 1,857
     - 3,616
     - signoff_bwl_top_4.rst
   * - own checks, round 4
     - both
     - flat timing, rules, strap drop, nested pins, scan shift, four-state
     - +13.2 flat
     - 0 flat
     - -1.3 flat (SS)
     -
     -
     -
     - own_checks_round4.rst
   * - flat timing, corrected reference
     - both
     - flat timing on the third make signoff's databases, budgets from the top's own registers
     - +13.2 flat
     - 0 flat
     - +3.4 flat (+13.7 at SS)
     -
     -
     -
     - own_checks_round4.rst
   * - trunk guide move trial
     - both
     - lifted trunk guides moved to free tracks, detailed route on copies of the third make signoff's global routes, before the ECO (top 178.1 um, channel 55.8 um of trunk wire)
     - +48.1 top, -4.1 channel
     - 0 top, -6.3 channel
     - +4.3 top, -3.7 channel
     -
     - 0
     -
     - trunk_wire_2.rst
   * - trunk buffer trial
     - bwl_top
     - trunk buffers off the reserved M7 stripes and the guide move, route stage on a copy of the third make signoff's tree, before the ECO (97.5 um of trunk wire)
     - +69.4
     - 0
     - +3.1
     -
     - 0
     -
     - trunk_wire_2.rst
   * - channel routing 7
     - bwl_channel
     - routed, hold ECO at the second try (fourth make signoff)
     - +1.9
     - 0
     - +3.4
     - 0
     - 0
     - 5,609
     - make_signoff_4.rst
   * - channel sign-off 8
     - bwl_channel
     - sign-off, PASS
     - +1.0
     - 0
     - +3.4
     -
     - 0
     - 5,609
     - signoff_bwl_channel_8.rst
   * - top routing 9
     - bwl_top
     - routed with the guide move, ECO of 12 slew and 54 hold buffers (fourth make signoff)
     - +49.0
     - 0
     - +8.9
     - 0
     - 0
     - 3,615
     - make_signoff_4.rst
   * - top sign-off 5
     - bwl_top
     - sign-off, OPEN (ir, drc tool rows)
     - +49.0
     - 0
     - +8.9
     -
     - 1,857
     - 3,615
     - signoff_bwl_top_5.rst
   * - own checks, round 5
     - both
     - flat timing, rules, strap drop, nested pins, scan shift, four-state
     - +13.2 flat
     - 0 flat
     - +3.4 flat
     -
     -
     -
     - own_checks_round5.rst
   * - top routing 10 (copy)
     - bwl_top
     - tree, route and ECO with the guide move and the trunk buffers off the stripes, at 26c7b59 on a copy of the fourth make signoff's build (92.4 um of trunk wire)
     - +61.8
     - 0
     - +9.4
     - 0
     - 0
     -
     - trunk_wire_2.rst
   * - channel routing 8
     - bwl_channel
     - routed, hold ECO at the second try (fifth make signoff)
     - +1.9
     - 0
     - +3.4
     - 0
     - 0
     - 5,609
     - make_signoff_5.rst
   * - channel sign-off 9
     - bwl_channel
     - sign-off, PASS
     - +1.0
     - 0
     - +3.4
     -
     - 0
     - 5,609
     - signoff_bwl_channel_9.rst
   * - top routing 11
     - bwl_top
     - routed with the trunk buffers off the stripes and the guide move, ECO of 8 slew and 67 hold buffers (fifth make signoff, 92.4 um of trunk wire)
     - +61.8
     - 0
     - +9.4
     - 0
     - 0
     - 3,605
     - make_signoff_5.rst
   * - top sign-off 6
     - bwl_top
     - sign-off, OPEN (ir, drc tool rows)
     - +61.8
     - 0
     - +9.4
     -
     - 1,857
     - 3,605
     - signoff_bwl_top_6.rst
   * - own checks, round 6
     - both
     - flat timing, rules, strap drop, nested pins, scan shift, four-state
     - +13.2 flat
     - 0 flat
     - +3.4 flat
     -
     -
     -
     - own_checks_round6.rst
   * - survivor proof, longer limit
     - bwl_channel
     - equivalence jobs of survivors 96, 100 and 103 at 9,000 s each, no verdict
     -
     -
     -
     -
     -
     -
     - mutants_round3.rst
   * - channel sign-off 10
     - bwl_channel
     - release 1.0 make signoff, sign-off PASS; PASS under the release bars
     - +1.0
     - 0
     - +3.4
     -
     - 0
     - 5,609
     - release_1_0.rst
   * - top sign-off 7
     - bwl_top
     - release 1.0 make signoff, sign-off OPEN (ir, drc tool rows); FAIL under the release bars on the same two rows
     - +61.8
     - 0
     - +9.4
     -
     - 1,857
     - 3,605
     - release_1_0.rst
   * - own checks, round 7
     - both
     - flat timing, rules, strap drop, nested pins, scan shift, four-state, in the release 1.0 run
     - +13.2 flat
     - 0 flat
     - +3.4 flat
     -
     -
     -
     - release_1_0.rst
   * - channel trunk trials C1, C1b, C3
     - bwl_channel
     - tree to ECO on copies of release 1.0's placed channel: straight stacks, then the guide move, then the 40 ps input budget (C3 shown, after its ECO)
     - +12.7
     - 0
     - +4.2
     -
     - 0
     -
     - trunk_wire_3.rst
   * - top trunk trial T2
     - bwl_top
     - tree to ECO on a copy of release 1.0's placed top: straight stacks and abutted padding chains
     - +65.1
     - 0
     - +10.3
     -
     - 0
     -
     - trunk_wire_3.rst
   * - channel sign-off 11
     - bwl_channel
     - release 1.1 make signoff, sign-off PASS; PASS under the release bars
     - +12.7
     - 0
     - +4.2
     -
     - 0
     - 5,595
     - release_1_1.rst
   * - top sign-off 8
     - bwl_top
     - release 1.1 make signoff, sign-off OPEN (ir, drc tool rows); FAIL under the release bars on the same two rows
     - +45.1
     - 0
     - +9.8
     -
     - 1,828
     - 3,588
     - release_1_1.rst
   * - own checks, round 8
     - both
     - flat timing, rules, strap drop, nested pins, scan shift, four-state, in the release 1.1 run; rules fail on trunk wire (74.2 and 23.7 um)
     - +15.0 flat
     - 0 flat
     - +4.2 flat
     -
     -
     -
     - release_1_1.rst
   * - channel trunk trial C6
     - bwl_channel
     - detailed route on a copy of release 1.1's channel global route: trunk nets first, with fixed wires (63.2 um, not taken)
     - +19.1
     - 0
     - -6.1 (before ECO)
     -
     - 0
     -
     - trunk_wire_4.rst
   * - rebuild of release 1.1
     - both
     - make signoff of f79acd3 from an empty build to the top's ECO (sign-off and own checks stopped); the same figures as release 1.1, trunk wire 54.1 and 74.2 um in the channel, 22.8 and 23.7 um at the top
     - +12.7 / +45.1
     - 0
     - +4.2 / +9.8
     -
     - 0
     -
     - trunk_wire_5.rst
   * - channel trunk trial C7
     - bwl_channel
     - trunk nets alone on M5-M6 from a copy of the rebuild's global route: DRT-0255 in 68 route boxes of 35 trunk nets, no route (not taken)
     -
     -
     -
     -
     -
     -
     - trunk_wire_5.rst
   * - channel trunk trial C8
     - bwl_channel
     - ECO with fixed trunk wires on a copy of the rebuild's route: DRT-1231 in the first try, the second stopped for memory (no figure)
     - +14.0 (before ECO)
     - 0
     - -5.3 (before ECO)
     -
     -
     -
     - trunk_wire_5.rst
   * - own checks, budget bound
     - both
     - flat timing with the input-budget bound on the rebuild's routed levels, func at FF: least arrival 37.5 ps against 30 ps; FAIL on the two bad inputs
     -
     -
     - +4.2 flat
     -
     -
     -
     - input_budget_1.rst
   * - full build 2b21f14, channel
     - bwl_channel
     - make signoff of 2b21f14 (per-track guide move, fixed trunk wires through the ECO, 30 ps input budget), resumed once in the channel's ECO: trunk wire 57.5 um routed and 57.5 um after the ECO; top not finished when recorded
     - +16.9
     - 0
     - +3.8
     -
     - 0
     -
     - trunk_wire_5.rst
   * - full build 2b21f14, top
     - bwl_top
     - rule report of the same build's final top: trunk wire 26.9 um in 14 nets, as after the detailed route, since the top had no ECO (no hold miss at its finishing step); the top's sign-off was stopped before its end
     - +8.5
     - 0
     - +3.8
     -
     -
     -
     - trunk_wire_5.rst
   * - own checks, four flat runs
     - both
     - make flat-timing with the four runs side by side on the 2b21f14 build (6 min 43 s): least arrival 27.0 ps (func) and 20.1 ps (shift) at FF against 30 ps, FAIL; 56.0 and 52.8 ps at SS
     - +8.5 flat
     - 0.0 flat
     - +3.8 flat
     -
     -
     -
     - input_budget_2.rst
   * - channel sign-off 12
     - bwl_channel
     - release 1.2 make signoff, sign-off PASS; PASS under the release bars; record run PASS; trunk wire 40.4 um before and after the ECO
     - +5.8
     - 0
     - +3.9
     -
     - 0
     - 5,607
     - release_1_2.rst
   * - top sign-off 9
     - bwl_top
     - release 1.2 make signoff, sign-off OPEN (ir, drc tool rows); trunk wire 37.9 um before and after the ECO
     - +31.8
     - 0
     - +7.4
     -
     - 1,857
     - 3,618
     - release_1_2.rst
   * - own checks, round 9
     - both
     - flat timing with the input-budget bound (least arrival 19.2 and 11.4 ps at FF against 10 ps), rules, strap drop, nested pins, scan shift, four-state, in the release 1.2 run; rules fail on trunk wire (40.4 and 37.9 um)
     - +24.2 flat
     - 0 flat
     - +3.9 flat
     -
     -
     -
     - release_1_2.rst
   * - channel trial C1
     - bwl_channel
     - clock gates by row, from release 1.2's placed channel: routed and ECO (hold only); trunk wire 32.5 um before and after the ECO
     - -13.3
     - -76.3
     - +3.2
     - 0
     - 0
     -
     - trunk_wire_7.rst
   * - channel trial C1b
     - bwl_channel
     - C1's route, ECO with setup repair at a 2 ps margin (17 VT swaps); trunk wire 32.5 um
     - +0.8
     - 0
     - +3.9
     -
     - 0
     -
     - trunk_wire_7.rst
   * - channel trial C2
     - bwl_channel
     - one trunk per row, detailed route from release 1.2's global route; trunk wire 60.4 um
     -
     -
     -
     -
     - 0
     -
     - trunk_wire_7.rst
   * - top trial, supply rows
     - bwl_top
     - trunk guides off supply rows, detailed route and ECO from release 1.2's global route; trunk wire 22.3 um before and after the ECO
     - +31.7
     - 0
     - +7.3
     -
     - 0
     -
     - trunk_wire_7.rst
   * - hand-off models 1
     - both
     - fixed model writer and model check on release 1.2's databases; 12 models pass, release 1.2's top model fails
     -
     -
     -
     -
     -
     -
     - handoff_models_1.rst
   * - channel trial C1c
     - bwl_channel
     - C1's route, ECO with setup repair at the flow's 5 ps margin (23 VT swaps); trunk wire 32.5 um
     - +1.6
     - 0
     - +4.0
     -
     - 0
     -
     - trunk_wire_7.rst
   * - top trial, supply columns
     - bwl_top
     - trunk guides off supply rows and off M7 columns closed by supply via pads, detailed route from release 1.2's global route (no ECO); trunk wire 15.2 um
     - +40.8
     - 0
     - -0.9
     -
     - 0
     -
     - trunk_wire_7.rst
   * - channel sign-off 13
     - bwl_channel
     - make signoff of e427c6a from an empty build folder, sign-off PASS; PASS under the release bars; record run PASS; trunk wire 32.5 um before and after the ECO
     - +0.3
     - 0
     - +4.0
     -
     - 0
     - 5,633
     - release_1_3.rst
   * - top sign-off 10
     - bwl_top
     - make signoff of e427c6a, sign-off FAIL on its record item (setup +68.0 ps against the recorded +31.8 ps) and OPEN on the ir and drc tool rows; no ECO; trunk wire 8.4 um
     - +68.0
     - 0
     - +4.7
     -
     - 1,857
     - 3,578
     - release_1_3.rst
   * - own checks, round 10
     - both
     - flat timing with the input-budget bound (least arrival 29.9 and 17.3 ps at FF against 10 ps), rules, strap drop, nested pins, scan shift, four-state, in the build of e427c6a; rules fail on trunk wire (32.5 and 8.4 um)
     - +14.8 flat
     - 0 flat
     - +4.0 flat
     -
     -
     -
     - release_1_3.rst
   * - channel sign-off 14
     - bwl_channel
     - release 1.3 make signoff (commit 0efa154) from an empty build folder, sign-off PASS; PASS under the release bars; record run PASS with no figure moved; trunk wire 32.5 um before and after the ECO
     - +0.3
     - 0
     - +4.0
     -
     - 0
     - 5,633
     - release_1_3.rst
   * - top sign-off 11
     - bwl_top
     - release 1.3 make signoff, sign-off OPEN (ir, drc tool rows), record 19 of 19; no ECO; trunk wire 8.4 um
     - +68.0
     - 0
     - +4.7
     -
     - 1,857
     - 3,578
     - release_1_3.rst
   * - own checks, round 11
     - both
     - flat timing with the input-budget bound (least arrival 29.9 and 17.3 ps at FF against 10 ps), rules, strap drop, nested pins, scan shift, four-state, in the release 1.3 run; rules fail on trunk wire (32.5 and 8.4 um)
     - +14.8 flat
     - 0 flat
     - +4.0 flat
     -
     -
     -
     - release_1_3.rst
   * - release 1.3 rebuilt, account 1
     - both
     - make signoff of 574f7e7 from an empty build folder on a new machine: channel PASS, top OPEN on its two tool rows, every figure as in release 1.3; cell account of every stage and hold classes at the tree stage
     - +0.3 / +68.0
     - 0
     - +4.0 / +4.7
     -
     - 0 / 1,857
     - 5,633 / 3,578
     - hold_account_1.rst
   * - tree trials, hold 1
     - both
     - tree stage on release 1.3's placed levels: scan reorder by leaf, SRAM clocks two levels up, hold trim; top margin 5 ps with boundary uncertainty; hold cells 2,568 to 625 (channel), 2,160 to 1,274 (top)
     - +5.5 / +89.6
     - 0
     - +4.3 / +3.4
     -
     -
     -
     - hold_account_1.rst
   * - recovery trial 1
     - both
     - make signoff of daed475: channel sign-off fails routing, DRC and LVS (final database written after extraction, router patches lost), setup and hold as shown; hold cells 787 and 1,499; top stopped before sign-off
     - +5.6 / +19.1 flow
     - 0
     - +4.7 / +5.1 flow
     -
     - 9,507 (M2, M3, V1) / not run
     - 5,410 /
     - recovery_1.rst
   * - channel ECO trial, trim
     - bwl_channel
     - ECO of 0556f12 on trial 1's routed channel, new delay cells trimmed; sign-off slack, clocks, electrical and routing pass
     - +15.5
     - 0
     - +4.2
     -
     - 0 (router)
     -
     - recovery_1.rst
   * - recovery trial 2
     - both
     - make signoff of 4d2c108 (channel finished twice, second ECO): channel routing, DRC and LVS pass; fails setup -7.4 ps (untrimmed ECO on in_data) and port skew 48.2 ps; hold cells 744
     - -7.4
     - -14.8
     - +3.6
     -
     - 0
     - 5,396
     - recovery_1.rst

   * - out_run build
     - both
     - make signoff of a4f796c from an empty build folder in a fresh clone: both levels routed, ECOs at both; sign-off fails the record item (figures moved) and the top's levels item; rules fail on trunk wire (26.4 / 23.7 um)
     - +14.8 / +19.9
     - 0
     - +4.8 / +4.0
     - 0
     - 0 / 1,822 (M4.W.3)
     - 5,386 / 3,408
     - acq_valid_repair.rst
   * - channel sign-off 15
     - bwl_channel
     - make signoff of a9ddf0b on the build of a4f796c (every layout stage up to date): SIGNOFF PASS
     - +14.8
     - 0
     - +4.8
     -
     - 0
     - 5,386
     - acq_valid_repair.rst
   * - top sign-off 12
     - bwl_top
     - the same make signoff: SIGNOFF OPEN on its two tool rows (IR 3.12%, DRC M4.W.3 alone); own checks round 12 fail the rule report's trunk wire only
     - +19.9
     - 0
     - +4.0
     -
     - 1,822 (M4.W.3)
     - 3,408
     - acq_valid_repair.rst
   * - top padding by node
     - bwl_top
     - the top from its tree on with padding by tree node, in a copy of the build of a4f796c with that build's channel; top sign-off with --record: SIGNOFF OPEN on its two tool rows; rule report fails trunk wire (17.2 um, 9 of 149 nets)
     - +19.5
     - 0
     - +4.0
     - 0
     - 2,038 (M4.W.3)
     - 3,298
     - trunk_wire_9.rst
   * - padding build
     - both
     - make signoff of 295de35 from an empty build folder in a fresh clone: both levels routed, ECOs at both; rules fail on trunk wire (26.4 / 16.6 um)
     - +14.8 / +15.4
     - 0
     - +4.8 / +4.5
     - 0
     - 0 / 2,038 (M4.W.3)
     - 5,386 / 3,298
     - top_padding_build.rst
   * - channel sign-off 16
     - bwl_channel
     - the same make signoff: SIGNOFF PASS
     - +14.8
     - 0
     - +4.8
     -
     - 0
     - 5,386
     - top_padding_build.rst
   * - top sign-off 13
     - bwl_top
     - the same make signoff: SIGNOFF OPEN on its two tool rows (IR 3.12%, DRC M4.W.3 alone); own checks round 13 fail the rule report's trunk wire only
     - +15.4
     - 0
     - +4.5
     -
     - 2,038 (M4.W.3)
     - 3,298
     - top_padding_build.rst
   * - top trunk pass
     - bwl_top
     - the top routed again from the global route of the make signoff of 295de35 (a copy of its build folder), its trunk nets alone in pin windows before the signals, then its ECO; top sign-off with --only on the physical and timing groups: open on its two tool rows only; rule report PASS (trunk wire 0.0 um)
     - +16.8
     - 0
     - +5.3
     - 0
     - 2,038 (M4.W.3)
     - 3,298
     - trunk_wire_10.rst
   * - build of a3a1729
     - both
     - make signoff of a3a1729 from an empty build folder: channel SIGNOFF PASS; top SIGNOFF FAIL on its record item (setup +41.0 ps against +19.5 recorded), open on its tool rows; rules fail on trunk wire (channel 27.8 um with its flow unchanged, top 2.2 um)
     - +15.9 / +41.0
     - 0
     - +4.7 / +4.0
     - 0
     - 0 / 1,822 (M4.W.3)
     - 5,386 / 3,298
     - trunk_wire_10.rst
   * - build of 6da7a85
     - both
     - make signoff of 6da7a85 from an empty build folder in a fresh clone: trunk nets of both levels routed alone in pin windows, ECOs at both; rules fail on the channel's trunk wire alone (7.7 um; top 0.0 um)
     - +15.9 / +30.1
     - 0
     - +4.3 / +5.5
     - 0
     - 0 / 2,038 (M4.W.3)
     - 5,386 / 3,297
     - trunk_wire_10.rst
   * - channel sign-off 17
     - bwl_channel
     - the same make signoff: SIGNOFF PASS
     - +15.9
     - 0
     - +4.3
     -
     - 0
     - 5,386
     - trunk_wire_10.rst
   * - top sign-off 14
     - bwl_top
     - the same make signoff: SIGNOFF OPEN on its two tool rows (IR 3.12%, DRC M4.W.3 alone); own checks round 14 fail the rule report's channel trunk wire only
     - +30.1
     - 0
     - +5.5
     -
     - 2,038 (M4.W.3)
     - 3,297
     - trunk_wire_10.rst
   * - bench faults 1
     - both
     - bench of 29cbada on the lost reset of the COEF holding register: run reset_dsp fails at both levels; the unchanged RTL passes bench, coverage and mutants
     -
     -
     -
     -
     -
     -
     - bench_faults_1.rst
   * - bench faults 1 build
     - both
     - make signoff of e8d4039 from empty: gatesim passes with the new bench at both levels; channel SIGNOFF PASS, top OPEN on its two tool rows; the top's route did not repeat that of 6da7a85
     - +15.9 / +24.7
     - 0
     - +4.3 / +5.1
     -
     - 2,038 (M4.W.3, top)
     - 5,386 / 3,296
     - bench_faults_1.rst
