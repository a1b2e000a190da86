# Owasco-BWL

Owasco-BWL is the four-channel bandwidth limiter of an oscilloscope
acquisition ASIC, built on ASAP7 at 1.1 GHz. Each channel takes eight 10-bit
ADC samples per clock, limits the band to 20, 10, 5, 2.5 or 1.25 MHz with a
polyphase and octave decimator, a long symmetric FIR and the mirror-image
interpolator, and hands eight 16-bit samples per clock to the acquisition
memory, with a bypass and a deskew of up to 63 cycles plus 7 samples. The
channel partition `bwl_channel` is hardened once and placed four times in
the top `bwl_top`.

![bwl_top](runs/bwl_top_routed.png)

**Release 1.1 is commit 27bfbc3.** One `make signoff` of that commit
rebuilt both levels from an empty build folder in a fresh clone, and the
hand-off of both levels and `signoff run --release` of both followed on the
same build without a stop (runs/release_1_1.rst; release notes in
doc/releases.rst). Against release 1.0 (commit 4cd657f) it carries
straight via stacks at every trunk-fed pin and abutted padding chains at
both levels, the guide move in the channel and a least input delay of 40 ps
at the partition's inputs (runs/trunk_wire_3.rst).

- Signed off: the channel partition `bwl_channel`, SIGNOFF PASS, and PASS
  under the release bars.
- Not signed off: the top `bwl_top`. It passes 28 checks, fails none, and
  is OPEN on two rows of `signoff/pending` that start with `tool:` (IR
  drop and DRC, see below), so it fails the release bars.
- Not met: the rule report's clock-trunk wire below the trunk layers.
  The channel reads 54.1 um after its detailed route and 74.2 um after its
  ECO (release 1.0: 94.4 and 100.2 um); the top reads 22.8 and 23.7 um
  (release 1.0: 94.7 and 92.4 um), against zero. What is left in the
  channel is mostly trunk nets of the octave decimator that share one M6
  row and take M4 beside it, and trunk nets that the ECO routes again;
  routing the trunks first with fixed wires did not lower it
  (runs/trunk_wire_4.rst). `make handoff` therefore ends with an error at
  both levels after writing every view.
- Open besides: top mutants 96, 100 and 103 survive and are not proved
  equivalent (runs/mutants_round3.rst).

Flat timing of both levels together passes in every mode and corner. At FF
the earliest data at a partition input arrives 37.5 ps after the
partition's mean register clock, 2.5 ps less than the 40 ps that release
1.1's partition constraints assume; flat hold across the boundary still
meets by 8.3 ps (runs/release_1_1.rst).

Since release 1.1 the partition takes 30 ps as its least input delay, and
`make flat-timing` fails when the top's earliest arrival at a partition
input falls below it (37.5 ps against 30 ps on a rebuild of release 1.1,
runs/input_budget_1.rst). The trunk wires are fixed after the detailed
route, and the ECO keeps them near its new cells: in a full build of the
channel its ECO added no trunk wire (57.5 um before and after it, against
54.1 and 74.2 um in release 1.1, with another guide move that was then
taken out again; runs/trunk_wire_5.rst). No release carries these steps
yet, and the figures above are release 1.1's.

**RTL freeze** is declared at commit cdca366, with the die outline of
440.208 x 220.050 um and the partition outline of 375.192 x 32.940 um. From
here on an RTL change needs a reason from a report, a review or a failing
test, given in its commit message and its run record.

## Targets and results

Figures are from the runs named in the last column (records in `runs/`):
channel sign-off 11, top sign-off 8 and own checks round 8, all in the
release 1.1 run of runs/release_1_1.rst at commit 27bfbc3. IR and
power figures rest on the assumed SRAM power, and every path through an
SRAM uses its typical-only view, so those figures are estimates.

| target | specification | measured | run |
|---|---|---|---|
| clk_dsp, setup at SS | 0.909 ns, 27 ps uncertainty, 5% OCV | channel +12.7 ps; top +45.1 ps; flat +15.0 ps | channel sign-off 11, top sign-off 8, flat timing |
| clk_dsp, hold at FF | 8 ps uncertainty | channel +4.2 ps; top +9.8 ps; flat +4.2 ps (+19.5 ps at SS) | channel sign-off 11, top sign-off 8, flat timing |
| scan shift at 100 MHz | both clocks | setup +6.64 ns channel; top +130.6 ps on a crossing path bound to 909 ps; hold as in function | channel sign-off 11, top sign-off 8 |
| throughput | 8 samples in and out per channel per cycle | 8 in every bench run | bench, `samples_per_cycle` |
| limiter-off latency | at most 6 cycles | 5 cycles | bench, `bypass_latency_cycles` |
| cells | about 28,000 a partition, 12,000 top | 34,942 a partition and 16,920 top at synthesis; 38,075 placed a partition and 23,555 top | first synthesis, channel sign-off 11, top sign-off 8 |
| SRAMs | 36 planned; 32 at three lanes | 6 a partition, 8 top, 32 | first synthesis |
| outline | twice as wide as tall | 440.208 x 220.050 um; partition 375.192 x 32.940 um | top sign-off 8 |
| partition utilization at start | 53% | 52.97% | channel place 1 |
| channels between partitions | at most 12 um | 11.84 to 11.89 um | floorplan check |
| layers | partition M1-M6, top M1-M7, M8/M9 power | as specified | routing check |
| SLVT share | at most 32% | channel 21.0%, top 0% | rule report |
| clock-pin slew | 60 ps at TT | channel 27.7 ps, top 31.3 ps | channel sign-off 11, top sign-off 8 |
| port skew | 5% of the period (45.5 ps) | channel 35.4 ps, top 23.2 ps | channel sign-off 11, top sign-off 8 |
| static IR drop | 0.5% partition, 2.5% top | channel 0.35%; top 3.14% in sign-off (open, tool row), 0.096% from the M9 straps to the partition pins by `make strap-drop` (estimate) | channel sign-off 11, top sign-off 8, strap drop |
| DRC, LVS | no class beyond a stock block's | channel 0; top 1,828 M4.W.3 markers on the partition's SRAM pins (open, tool row), every lone M4.W.3 edge on an SRAM pin by `make nested-pins`; LVS clean at both levels | channel sign-off 11, top sign-off 8, nested pins |
| clock trunks below their layers | 0 | channel 74.2 um, top 23.7 um (open); left out as pin access and via landings, pieces under 1 um: 1,966 (275.7 um) and 1,581 (163.1 um) | rule report, own checks round 8 |
| padding violations | 0 | 0 at both levels | rule report |
| reserved M7 tracks | 25% in even stripes | 25.95% (1,785 of 6,878 tracks, 85 stripes) | rule report, floorplan check |
| keep-out 25 x 25 um | no cells, no wire below M8 | 0 shapes, 0 cells | rule report, floorplan check |
| scan chains | balanced, each ending near its port | 16 of 1,323 to 1,325 flops, 3 of 1,317 to 1,318, 1 of 155; every chain shifts | floorplan check, scan shift |
| coverage, mutants | 90% lines and branches; sign-off's bars | 98.5% and 97.3% at the top; 29 of 30 and 17 of 20 control mutants at the top, survivor 1 proved equivalent, 96, 100 and 103 not proved (runs/mutants_round3.rst) | top sign-off 8 |
| power | none given | 54.6 mW a channel, 298.7 mW in all (estimate) | channel sign-off 11, top sign-off 8 |

## Layout of the repository

| folder | content |
|---|---|
| rtl/ | SystemVerilog, one module per file; SRAMs, clock gates and synchronizers behind wrappers |
| macros/ | simulation models of the kit's register files and SRAM, whose shipped views have none usable |
| model/ | bit-exact reference model, filter design and the generator of tests/cases |
| tb/ | self-checking testbench of `bwl_top` (ten runs) |
| tests/cases/ | coefficient images and fill table, generated by model/gen_cases.py |
| constraints/ | SDC by level and mode (func, shift, and the flow's own) |
| flow/ | Yosys and OpenROAD scripts, one per stage, and the level settings |
| scripts/ | the project's own checks (floorplan, scan shift, four-state, rules, flat timing, strap drop, nested SRAM pins) |
| signoff/ | sign-off configurations; the specification's limits are the locked `*.limits.toml` |
| doc/ | specification (plan.rst), interface, integration notes, design review, release notes |
| runs/ | run table, run records, layout pictures |

## Tools

The flow needs Yosys (with read_slang), OpenROAD and OpenSTA, Verilator,
Icarus Verilog, KLayout, ImageMagick (for the picture), Python 3 with NumPy
and SciPy, the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`, and
the machine's `signoff` command, which is the project's sign-off.

## Where sign-off cannot judge

Two rows of `signoff/pending` start with `tool:`, and an own check stands
in for each:

- Top IR drop. The drop analysis that sign-off runs (OpenROAD's) puts each
  partition's whole current on one node at the middle of each of its six M6
  pins, where the partition draws it along the whole strap. The top's figure
  is then set by 13 mA a pin flowing along the last micron of a 0.288 um
  strap. `make strap-drop` estimates the drop from the top's M9 straps to
  the partitions' M6 straps, through each via stack and along the strap,
  with the current drawn evenly; it fails over the partition's share of
  0.5%.
- Top DRC, M4.W.3 on the partition's SRAM pins. Sign-off draws an SRAM that
  has no layout as its LEF pins, and leaves the markers on them to the
  abstract, only for the SRAMs of the level's own database. At the top the
  partition's SRAMs are empty cells in its GDS, so the partition's supply-via
  pads on their pins stand alone. `make nested-pins` checks that every M4
  edge of an M4.W.3 length in the partition's GDS lies on an SRAM pin.

## Commands

| command | what it does |
|---|---|
| `.ci/run` | the test command: installs make if it is missing and the Python packages, and runs `make ci` |
| `make ci` | sign-off of lock, design, bench, coverage and mutants; model self-test; channel through placement with the floorplan check; early sign-off of both levels |
| `make top` | the channel to its routed views, then the top through placement |
| `make DESIGN=bwl_top BLOCK_SOURCE=placed place` | the top placed from the channel's placed abstract, for an early look; its clock tree needs the routed views |
| `make DESIGN=<level> handoff` | the level's hand-off views in `build/handoff/<level>/` with a manifest that gives each view's SHA-256 (fails while the rule report fails, after writing every file) |
| `signoff run signoff/<level>.toml --release` | the sign-off with the release bars, under which an open item fails |
| `make DESIGN=<level> picture` | the routed level's picture in its reports folder; `runs/bwl_top_routed.png` is the top's, scaled to 800 pixels with ImageMagick's `convert -resize 800x` |
| `make signoff` | both levels from a clean checkout to GDS, then `signoff run` and the project's own checks |
| `make flat-timing` | flat timing of both routed levels in each mode and corner, the four runs side by side with their logs in `build/signoff/flat/`; fails on a negative slack or on an arrival at a partition input below the partition's least input delay |
| `make four-state-netlist` | the four-state reset run on the routed netlists of both levels, after `make scan-sim` |
| `make model` | filter figures, model self-test and the check that tests/cases is current |
| `make strap-drop` | the drop from the top's M9 straps to the partitions' M6 straps, on the routed databases |
| `make nested-pins` | the partition's M4 on its SRAMs' pins, as the top's DRC sees it |
| `make placed-ir` | the top placed from the channel's placed abstract, and its static drop before routing |
| `formal/launch_proof.sh` | the proof that the top's first mutant survivor is equivalent (about 3 minutes) |
| `formal/survivor_proof.sh` | the attempted proof that top survivors 96, 100 and 103 change no top port; its equivalence parts give no verdict within their hour (runs/mutants_round3.rst), so it fails |

`build/` should be a link to a folder outside the checkout (for example
under /var/cache), so that every CI and release run starts empty.

The OpenROAD stages run at `THREADS` threads (8 unless set), but
flow/route.tcl runs the detailed router at 8 threads whatever `THREADS`
is. The detailed router's result can change with its thread count, so a build
repeats a recorded one exactly only at 8 router threads, as in the
release 1.1 run (runs/release_1_1.rst).
