Own checks on bad inputs
========================

Each of our own check scripts was run once on an input with a known fault, to
see that it stops with ``FAIL`` and a reason instead of passing. The faulty
inputs were copies of the placed databases or of the RTL, each changed in one
place by a short OpenROAD or text edit, and the scripts were run on the copies
unchanged. The same scripts pass on the unchanged inputs, as the last column
shows.

===================  ===========================================  ====================================  =========
script               bad input                                    result                                unchanged
===================  ===========================================  ====================================  =========
scan_shift.sh        partition, SI of the first flop of chain 2   FAIL in the chain trace, exit 1       PASS
                     moved to its own D net
scan_shift.sh        partition, SE of the first flop of chain 1   FAIL in simulation, 116 of 256 bits   PASS
                     tied low by a TIELO cell                     wrong on chain 1, exit 1
four_state.sh        acquisition_output loads the shifted word    FAIL, acq_data not 0 while acq_valid  PASS
                     instead of 0 when it is not valid            is low in 488 channel cycles, exit 1
four_state.sh        register_port resets reg_err from reg_write  FAIL, reg_err unknown in all 4,509     PASS
                                                                  cycles, exit 1
four_state.sh        routed top netlist with the driver of        FAIL, an unknown control output in    PASS
(netlist)            acq_valid[0] moved to an undeclared net      all 4,509 cycles, exit 1
rule_report.tcl      placed partition, one SDFH pushed against    FAIL on padding (1) and SLVT share    PASS
(placement rules)    its west neighbour, every second LVT or RVT  (61.4%), exit 1
                     cell swapped to SLVT
rule_report.tcl      placed top with three wires: the clk_reg     FAIL on trunk wire (20.0 um), M7      n/a
(routing rules)      root behind a new buffer on M2, a signal on  stripe (1) and keep-out (1), exit 1
                     a reserved M7 stripe, a signal in the
                     north-east keep-out
flat_timing.tcl      the top's SPEF given as the partition's      FAIL, loaded drivers without          PASS
                     (func, slow)                                 parasitics, exit 1
strap_drop.tcl       top with the via stacks within 30 um of the  FAIL, 26.4 mV (3.8%) on u_channel1    PASS
                     west edge of u_channel1 removed from VDD,    VDD, exit 1
                     partition power given as 50 mW
check_floorplan.tcl  placed top of the previous outline,          FAIL on aspect, width / height        PASS
(aspect, channels)   440.208 x 179.820 um with 8.1 um channels    2.44805, exit 1
check_floorplan.tcl  early top placement with two reserved M7      FAIL, periods {15360 5120} dbu,       PASS
(reserved tracks)    stripes in the middle removed                 exit 1
check_floorplan.tcl  early top placement with the four westmost   FAIL, 1,701 of 6,878 tracks           PASS
(reserved tracks)    reserved M7 stripes removed                  (24.73%), exit 1
strap_drop.tcl       routed top of the first make signoff with    FAIL, the u_channel1 VDD stack at x   PASS
(via stacks)         the six M8-to-M9 VDD vias at x 381.04 um      381.04 um has 2 of its 3 via levels
                     over u_channel1 removed                      exit 1
nested_pins.py       tests/cases/nested_pins (make_case.py): one  FAIL, 2 of 4 M4.W.3 edges off the     PASS
                     fakeram7_128x64 and two 0.216 x 0.096 um     SRAM pins, at x 20.000 and 20.216
                     M4 pads, one on its VDD pin, one beyond the  um, exit 1
                     pins' end
top_cell_drop.py     tests/cases/top_cell_drop: a partition node  FAIL, VDD 2.714% (19.00 mV) at        PASS
                     at 3.14% and three top cells, one of them    gen_lane[3].u_output/_0815_, VSS      (2.151%
                     at 0.681 V on VDD                            1.286% passes, exit 1                 and
                                                                                                        1.372%)
flat_timing.tcl      routed levels of a rebuild of release 1.1,   FAIL, earliest data 37.5 ps after     PASS
(input budget)       func at FF, CHANNEL_SDC =                    the mean register clock, below its    (37.5
                     tests/cases/flat_budget/above_least.sdc      least input delay of 60.0 ps, exit 1  against
                     (least input delay 60 ps)                                                          30 ps)
flat_timing.tcl      the same, CHANNEL_SDC =                      FAIL, no single least input delay on  PASS
(input budget)       tests/cases/flat_budget/no_budget.sdc (no    $channel_inputs, exit 1
                     least input delay)
===================  ===========================================  ====================================  =========

Scan shift
----------

A broken link is caught by the chain trace before any simulation, because the
chain no longer leads from its scan_in port to a flop::

  FAIL: chain 2: 0 scan loads on net scan_in[2] after 0 flops
  FAIL: bwl_channel: chain trace did not finish

A flop whose scan enable does not arrive keeps a correct chain structure, so
only the simulation sees it. The first flop of chain 1 then loads its
functional input, and the pattern leaves the chain corrupted::

  chain 1 cycle 1332: scan_out 1, expected 0
  chain 1: 1325 flops, inverting, 256 bits checked, 116 errors
  FAIL: scan shift

Four-state reset
----------------

With the output register loading its input while not valid, the unknown ADC
data reaches the pins during reset::

  90000: channel 0 acq_valid 0, acq_data xxX0xxX0xxX0xxX0xxX0xxX0xxX0xxX0
  4509 clk_dsp cycles checked, 4387 with acq_valid high
  0 with an unknown control output, 488 channel cycles with acq_data not 0 while acq_valid is low
  FAIL: unknown or nonzero output

With reg_err reset from an input, the control output stays unknown, since no
access ever loads it::

  90000: acq_valid 0000 reg_ack 0 reg_err x
  4509 with an unknown control output, 0 channel cycles with acq_data not 0 while acq_valid is low

Rule report
-----------

The placement rules on the changed partition::

  padding misses, e.g. {output2299|in_data_q\[30\]$_DFF_P_}
  SLVT share of 35049 cells (%)                              61.4     32  FAIL
  padding misses                                                1      0  FAIL

The routing rules need a routed database, which did not exist yet. They were
shown on the placed top with three wires added, the only wiring in it::

  clock trunk wire below M6/M7 (um), 1 nets                  20.0      0  FAIL
  signal shapes on reserved M7 (87 stripes)                     1      0  FAIL
  signal shapes in the north-east keep-out                      1      0  FAIL

On a placed database without ``PLACED=1`` the script refuses to judge the
routing rules and fails with "no signal routing".

Flat timing and strap drop
--------------------------

Flat timing read the top's SPEF for every partition copy. Hardly any partition
net matched, and the script stopped at the annotation check::

  FAIL: loaded drivers without parasitics, e.g. u_channel0/_408_/Y u_channel0/_410_/Y ...

The strap-drop estimate, with the partition power given as 50 mW, on the
changed top::

  u_channel1  VDD       6       204      10.0      35.5    26.442
  worst strap drop 26.442 mV, 3.777% of 0.70 V at u_channel1 VDD (estimate), limit 0.5%
  FAIL: strap drop over the partition's share

The same power on the unchanged top gives 1.552 mV (0.222%) with every strap
fed at 10 um and at most 8.6 um beyond the last via stack.

Outline
-------

The aspect and channel checks of the floorplan check were added with the
outline that is twice as wide as tall. Run on the placed top of the previous
outline, with that outline's keep-out, the aspect check fails and the rest
passes, since its channels of 8.1 um are within the 12 um allowed::

  FAIL aspect: 440.208 x 179.820 um, width / height 2.44805, height 40.284 um from width / 2, one site 0.054
  PASS channels: 3 channels of {8.100 8.100 8.100} um, at most 12
  CHECK bwl_top: 1 failed

Not shown
---------

The routing rules were not run on a routed database, and the flat timing ran
on placement estimates with ideal clocks only. Both are to be repeated once the
routed databases and the sign-off parasitics of both levels exist.

Scan shift on the 2:1 top
-------------------------

``scripts/scan_shift.sh bwl_top build/flow/bwl_top/3_4_placed.odb`` on the
placed top of top placement run 4, with the routed channel's chains::

  chain 16: 3953 flops, inverting, 256 bits checked, 0 errors
  chain 17: 155 flops, inverting, 4054 bits checked, 0 errors
  PASS: scan shift

Chains 0 to 15 passed through the four partitions with 1,323 to 1,325 flops
each.

Via stacks and nested SRAM pins
-------------------------------

The strap-drop estimate now adds each via stack's drop (V6 to V8) to the
drop along the strap, and stops when a stack over a strap lacks a via level::

  FAIL: u_channel1 VDD stack at x 381.04 on the strap at y 99.573 has 2 of its 3 via levels

On the routed databases of the first make signoff it gives 0.372 mV through
a stack and 0.670 mV in all (0.096%).

The nested-pins check on its case, where one pad stands beyond the SRAM's
pins::

  nested_pins: case: 1 SRAM masters, 194 M4 pin shapes, 2 M4 polygons, 4 M4.W.3 edges standing alone, 2 of them on SRAM pins, 2 elsewhere
    off the SRAM pins: (20.000, 0.384) to (20.000, 0.480) um
    off the SRAM pins: (20.216, 0.480) to (20.216, 0.384) um

On the first make signoff's channel: 5,402 M4.W.3 edges standing alone, all
on SRAM pins, PASS. Its first version took an edge on a pin's own end as off
the pin (104 such edges, at the register files' pin ends); such an edge is
the pin's own once the two merge, so the pins are now grown by 1 nm for the
test.

Flat timing now counts port budgets from the top's own registers, as the
top's sign-off does, and stops if the SDC does not source the budget helper
that it amends. On a scratch copy of the functional SDC in which the helper's
source line was replaced by a plain at_mean_arrival procedure, on the
routed databases of the third make signoff::

  FAIL: the SDC did not source the port budget helper
