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

**The design is commit 6da7a85, and it is not signed off.** One `make
signoff` of 6da7a85 rebuilt both levels from an empty build folder in a
fresh clone (runs/trunk_wire_10.rst). Every figure below is from that
build. Against release 1.3 the partition sends its run parity (`out_run`)
with `out_valid`, so that no word of an earlier run is marked valid after an
APPLY; the flow carries the cell and power recovery of runs/recovery_1.rst
(chains reordered by clock leaf, SRAM clocks two tree levels up, hold cells
trimmed, one tie cell per SRAM, the channel's input capture leaves one level
up, threshold recovery); the top pads its clock tree by tree node, one
buffer ahead of the highest node whose leaves are all early
(runs/trunk_wire_9.rst); and both levels route their clock trunks alone
before the signals, with the layers below the trunk layers closed but
within 0.2 um of each trunk pin (runs/trunk_wire_10.rst).

- Signed off: the channel partition `bwl_channel`, SIGNOFF PASS.
- Not signed off: the top `bwl_top`. It is OPEN on two rows of
  `signoff/pending` that start with `tool:` (IR drop and DRC rule M4.W.3,
  see below) and fails no check.
- Met: the top's clock-trunk wire below M6 is 0.0 um in 158 trunk nets.
- Not met: the channel's clock-trunk wire below M5 is 7.7 um in 6 of 186
  trunk nets, against zero (before the trunk pass: 26.4 um). Every piece
  lies inside a pin window that is longer than 1 um: along a clock
  buffer's output pin, or across the joined windows of clock gates that
  stand together. `make handoff` therefore ends with an error at the
  channel after writing every view.
- Not met, from the recovery targets: the top's hold cells fell from 2,228
  to 1,340, not by half; the block places 165,835 cells against the
  plan's about 124,000.
- Open besides: top mutants 96, 100 and 103 survive and are not proved
  equivalent (runs/mutants_round3.rst).
- Not run on this build: the hand-off and `signoff run --release`.

**Release 1.3 is commit 0efa154** (runs/release_1_3.rst; release notes in
doc/releases.rst). Its hand-off models give clk_dsp a clock-tree path of
325.8 to 444.8 ps at SS, where its sign-off read a mean arrival of 420.2 ps
at the top's port registers (doc/integration.rst gives every corner). This
build's sign-off reads 451.1 ps. Release 1.2's models gave 146.8 to 154.6 ps
and must not be used to balance a chip.

Flat timing of both levels together passes in every mode and corner, with
the input-budget bound: at FF the earliest data at a partition input
arrives 60.2 ps (func) and 44.6 ps (shift) after the partition's mean
register clock, against the partition's least input delay of 10 ps, so
the margin is 34.6 ps (release 1.3: 7.3 ps). The least arrival follows the
partition's views from build to build (runs/input_budget_2.rst), so the
check stays in every `make signoff`.

**RTL freeze** is declared at commit cdca366, with the die outline of
440.208 x 220.050 um and the partition outline of 375.192 x 32.940 um. From
here on an RTL change needs a reason from a report, a review or a failing
test, given in its commit message and its run record.

## Targets and results

Figures are from the runs named in the last column (records in `runs/`):
channel sign-off 17, top sign-off 14 and own checks round 14, all in
`make signoff` of commit 6da7a85 (runs/trunk_wire_10.rst). IR and
power figures rest on the assumed SRAM power, and every path through an
SRAM uses its typical-only view, so those figures are estimates.

| target | specification | measured | run |
|---|---|---|---|
| clk_dsp, setup at SS | 0.909 ns, 27 ps uncertainty, 5% OCV | channel +15.9 ps; top +30.1 ps; flat +15.9 ps | channel sign-off 17, top sign-off 14, flat timing |
| clk_dsp, hold at FF | 8 ps uncertainty | channel +4.3 ps; top +5.5 ps; flat +4.3 ps (+13.4 ps at SS) | channel sign-off 17, top sign-off 14, flat timing |
| scan shift at 100 MHz | both clocks | setup +6.74 ns channel; top +93.5 ps, the clk_reg to clk_dsp crossing under its maximum delay; hold as in function | channel sign-off 17, top sign-off 14 |
| throughput | 8 samples in and out per channel per cycle | 8 in every bench run | bench, `samples_per_cycle` |
| limiter-off latency | at most 6 cycles | 5 cycles | bench, `bypass_latency_cycles` |
| cells | about 28,000 a partition, 12,000 top | 34,963 a partition and 16,932 top at synthesis; 36,109 placed a partition and 21,399 top | channel sign-off 17, top sign-off 14 |
| SRAMs | 36 planned; 32 at three lanes | 6 a partition, 8 top, 32 | first synthesis |
| outline | twice as wide as tall | 440.208 x 220.050 um; partition 375.192 x 32.940 um | top sign-off 14 |
| partition utilization at start | 53% | 52.99% | floorplan check |
| channels between partitions | at most 12 um | 11.84 to 11.89 um | floorplan check |
| layers | partition M1-M6, top M1-M7, M8/M9 power | as specified | routing check |
| SLVT share | at most 32% | channel 13.8%, top 0% | rule report |
| clock-pin slew | 60 ps at TT | channel 26.9 ps, top 28.5 ps | channel sign-off 17, top sign-off 14 |
| port skew | 5% of the period (45.5 ps) | channel 33.1 ps, top 14.6 ps | channel sign-off 17, top sign-off 14 |
| static IR drop | 0.5% partition, 2.5% top | channel 0.35%; top 3.12% in sign-off at the partitions' pin nodes (open, tool row); the top's own cells 2.149% on VDD and 1.371% on VSS, and 0.095% from the M9 straps to the partition pins (estimate), by `make strap-drop` | channel sign-off 17, top sign-off 14, strap drop |
| DRC, LVS | no class beyond a stock block's | channel 0; top 2,038 M4.W.3 markers on the partition's SRAM pins (open, tool row) and no marker of another rule, every lone M4.W.3 edge on an SRAM pin by `make nested-pins`; LVS clean at both levels | channel sign-off 17, top sign-off 14, nested pins |
| clock trunks below their layers | 0 | channel 7.7 um in 6 of 186 trunk nets (open); top 0.0 um in 158; left out as pin access and via landings, pieces under 1 um: 1,852 (164.8 um) and 1,241 (78.9 um) | rule report, own checks round 14 |
| padding violations | 0 | 0 at both levels | rule report |
| reserved M7 tracks | 25% in even stripes | 25.95% (1,785 of 6,878 tracks, 85 stripes) | rule report, floorplan check |
| keep-out 25 x 25 um | no cells, no wire below M8 | 0 shapes, 0 cells | rule report, floorplan check |
| scan chains | balanced, each ending near its port | 16 of 1,325 flops, 3 of 1,318 to 1,320, 1 of 155; every chain shifts | floorplan check, scan shift |
| coverage, mutants | 90% lines and branches; sign-off's bars | 98.5% and 97.3% at the top; 29 of 30 and 17 of 20 control mutants at the top, survivor 1 proved equivalent, 96, 100 and 103 not proved (runs/mutants_round3.rst) | top sign-off 14 |
| power | none given | 54.4 mW a channel, 295.0 mW in all (estimate) | channel sign-off 17, top sign-off 14 |

## Layout of the repository

| folder | content |
|---|---|
| rtl/ | SystemVerilog, one module per file; SRAMs, clock gates and synchronizers behind wrappers |
| macros/ | simulation models of the kit's register files and SRAM, whose shipped views have none usable |
| model/ | bit-exact reference model, filter design and the generator of tests/cases |
| tb/ | self-checking testbench of `bwl_top` (twelve runs) |
| tests/cases/ | coefficient images and fill table, generated by model/gen_cases.py; bad inputs for the own checks and the flow's guards, one folder each |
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
  0.5%. Because the row opens the whole IR check, the same target also
  reads the top sign-off's VDD and VSS voltage files and fails when any
  instance other than the four partitions drops more than the top's share
  of 2.5% (scripts/top_cell_drop.py).
- Top DRC, M4.W.3 on the partition's SRAM pins. The row names that rule
  alone, so a marker of any other rule fails the top's sign-off. Sign-off draws an SRAM that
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
| `make DESIGN=<level> handoff` | the level's hand-off views in `build/handoff/<level>/` with a manifest that gives each view's SHA-256, after checking each timing model against the routed level (fails while the rule report fails, after writing every file) |
| `scripts/release.sh` | a release of the checked-out commit: `make signoff` from an empty build folder, the hand-off of both levels, then the record and release runs of both levels, in two checkouts of their own beside the release checkout (the release runs' unchanged) |
| `signoff run signoff/<level>.toml --release` | the sign-off with the release bars, under which an open item fails |
| `make DESIGN=<level> picture` | the routed level's picture in its reports folder; `runs/bwl_top_routed.png` is the top's, scaled to 800 pixels with ImageMagick's `convert -resize 800x` |
| `make signoff` | both levels from a clean checkout to GDS, then `signoff run` and the project's own checks |
| `make flat-timing` | flat timing of both routed levels in each mode and corner, the four runs side by side with their logs in `build/signoff/flat/`; fails on a negative slack or on an arrival at a partition input below the partition's least input delay |
| `make four-state-netlist` | the four-state reset run on the routed netlists of both levels, after `make scan-sim` |
| `make model` | filter figures, model self-test and the check that tests/cases is current |
| `make strap-drop` | the drop from the top's M9 straps to the partitions' M6 straps, on the routed databases, and the worst drop at the top's own cells from the top sign-off's voltage files |
| `make nested-pins` | the partition's M4 on its SRAMs' pins, as the top's DRC sees it |
| `make placed-ir` | the top placed from the channel's placed abstract, and its static drop before routing |
| `make account` | cells of every stage's database of both levels by class, threshold flavour and unit, with sign-off's power by group where the level's sign-off run is in `build/signoff` (`build/account/`) |
| `make DESIGN=<level> hold-classes` | the level's hold endpoints below its margin at FF after the tree, before hold repair, classed by launch and capture (`build/account/`) |
| `formal/launch_proof.sh` | the proof that the top's first mutant survivor is equivalent (about 3 minutes) |
| `formal/survivor_proof.sh` | the attempted proof that top survivors 96, 100 and 103 change no top port; its equivalence parts give no verdict within their hour (runs/mutants_round3.rst), so it fails |

`build/` should be a link to a folder outside the checkout (for example
under /var/cache), so that every CI and release run starts empty.

The OpenROAD stages run at `THREADS` threads (8 unless set), but
flow/route.tcl runs the detailed router at 8 threads whatever `THREADS`
is. The detailed router's result can change with its thread count, so a build
can repeat a recorded one exactly only at 8 router threads, as in the
release runs (runs/release_1_1.rst, runs/release_1_2.rst,
runs/release_1_3.rst). Even so, the make signoff of a3a1729 did not repeat
the channel of the build of 295de35, whose flow it left unchanged: after
the tree one net listed its pins in another order, and the routed channel
followed from it (runs/trunk_wire_10.rst).
