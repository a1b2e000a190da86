Top sign-off, run 1
===================

``signoff run signoff/bwl_top.toml`` on the top of routing run 5 after its
hold ECO, on the files that ``make`` built (6_final.odb, 6_final.gds and
1_synth.v of build/flow/bwl_top, with the channel's views and GDS of channel
routing run 3). It took 27 minutes with patience 3. A run on the database
before the ECO had shown the same classes of misses, and every row that
said the top was not routed was taken out of signoff/pending before this
run::

  OPEN  electrical   7 of 13 items passed
        fail slew/func/FF: 43 pins over; worst gen_lane[3].u_bypass_select/_655_/A1 0.391 ns (at most 0.32)
  OPEN  slack        40 of 42 items passed
        fail hold/func/FF: -0.002717 ns (at least 0), gen_lane[2].u_deskew/zero_word[70]$_DFF_P_/QN to gen_lane[2].u_deskew/zero_word[73]$_DFF_P_/SI; 7 of 9375 endpoints miss
  OPEN  clocks       14 of 16 items passed
        fail slew/func/TT: 73.339 ps (at most 60), gen_lane[2].u_bypass_select/bypass_data[67]$_DFF_P_/CLK; 1 of 4114 pins over
  OPEN  lvs          6 of 7 items passed
        fail shorts: 2 shorts: VSS to _024_ to adc_data[116] to adc_data[119] (the database has no metal on M4 at 412.464 205.710 um), VDD to _035_ to _046_ to adc_data[20] (the database has no metal on M4 at 397.296 164.850 um)
  OPEN  ir           0 of 2 items passed
        fail drop/VDD: 7.1874 % (at most 2.5), 50.3 mV at wire7457 (165.132, 68.85)
        fail drop/VSS: 7.898 % (at most 2.5), 55.3 mV at wire7483 (168.858, 68.58)
  FAIL  drc          3 of 12 items passed
        fail rule/V8.S.1-2: 24676 of 'Min. spacing between V8 : 57.nm' at (382.93, 27.51) in bwl_top ... (in the grid's via arrays, give add_pdn_connect a wider -cut_pit
        fail rule/M7.W.2: 217 of 'Max. horizontal width of M7 : 640nm' at (383.01, 27.55) in bwl_top ...
        fail rule/M6.W.2: 282 of 'Max. vertical width of M6 : 640nm' at (422.70, 41.04) in bwl_top ...
  OPEN  levels       0 of 1 items passed
        fail bwl_channel: build/signoff/bwl_channel/report.json says FAIL
  SIGNOFF FAIL bwl_top (not signed off): 22 passed; failed: drc; open: ir, lvs, slack, clocks, electrical, levels, record

Lock, size, structure, design, equiv, bench, coverage, gatesim, placement,
rtl, parasitics, crossings, corners, power, mutants, grid, exceptions,
constrained, sdc, macros, routing and goals pass. The deck ran on 207 of
the die's 1,035 windows.

What the misses point at
------------------------

* DRC. Most markers sit in the via stacks of the supply grid. V8 spacing
  and M7 width come from the M6-to-M9 stacks over the partitions' M6
  straps, whose cut pitch is set for V6 only. The M4, M5 and M6 markers
  stand on the top's own M5 straps, 5.12 um apart, where the stacks down
  from M8 land. The grid needs its cut pitch and pad widths set for every
  cut layer it crosses.
* IR. The worst cells stand in the 11.9 um channel between u_channel0 and
  u_channel1, and drop 7 to 8% where the top's budget is 2.5%. A count of
  the supply shapes there (x 150 to 180 um) finds M5 and M6 straps joined
  to each other and to the followpins, but no via up to M8 or M9. No VSS
  M8 strap crosses that channel, and the VDD strap at y 65.2 um gets no
  stack from M5, so the channel's rows are fed along M2 and M6 from the
  strips at both ends. The grid needs a connection from M9 down to M6 in
  each channel.
* LVS. Both shorts join a supply to signal nets on M4 where the database
  holds no metal, east of the partitions near the deskew register files.
  Their cause was not analysed.
* Slack. Hold misses by 2.7 ps at FF, after the ECO's full reroute, which
  made it worse than the 0.8 ps before it.
* Clocks. One register of lane 2's bypass select sits on a tall leaf net
  of the east strip. The leaf split bounds a group in x only, which suits
  the channel's 33 um height but not the east strip.
* Electrical. 38 to 43 pins exceed the 320 ps slew limit, on repair buffers
  and bypass_select gates. repair_design met slew before the full global
  route that follows the repair.

===================================  ============
figure                               run 1
===================================  ============
setup slack, slow                    +76.1 ps
hold slack, fast                     -2.7 ps
clock latency (SS)                   392 ps
clock skew                           124 ps
port skew                            45.2 ps (limit 45.45)
worst clock-pin slew (TT)            73.3 ps
static drop, worst rail              7.90% (VSS)
power (assumed SRAM power)           293.8 mW
placed cells, top only               21,835
cells of all levels                  148,768
DRC markers judged                   77,732
===================================  ============

Power counts each partition at the 54.3 mW of its own run, and the SRAMs
at the assumed power, so it is an estimate.

After the run
-------------

Two grid fixes were tried on a copy of the top's scan-swapped database,
through the power grid stage only (build/route_diag/pdn_test). Joining the
core grid's M6 straps to M9 stopped pdngen::

  [WARNING PDN-0178] Remaining channel (0.5400, 60.3090) - (439.6680, 71.7810) on M6 for nets: VDD, VSS
  [ERROR PDN-0179] Unable to repair all channels.

so that change was taken back, and the IR miss stays open. A cut pitch of
0.114 um for the partitions' M6-to-M9 stacks, the pitch that V8 needs, went
through pdngen and is in the flow. It has not been through DRC.
