Integration notes
=================

``bwl_top`` is a hard block of 440.208 x 220.050 um with its signals on M1
to M7 and its supply on M8 and M9. This page lists what chip integration
needs to place it, feed it and time it. The ports and registers are in the
interface description.

Views
-----

``make DESIGN=bwl_top handoff`` collects the hand-off views of the final
top in ``build/handoff/bwl_top/``, with a MANIFEST.txt that names the commit
and the database they come from and gives the SHA-256 of each view.
``make DESIGN=bwl_channel handoff`` does the same for the partition. The
views are not committed; the manifests are, for release 1.0 as
runs/handoff_bwl_top_1_0.txt and runs/handoff_bwl_channel_1_0.txt, and for
release 1.2 (commit 7339e5e) as runs/handoff_bwl_top_1_2.txt and
runs/handoff_bwl_channel_1_2.txt, and for release 1.3 (commit 0efa154) as
runs/handoff_bwl_top_1_3.txt and runs/handoff_bwl_channel_1_3.txt.

Release 1.0 (commit 4cd657f, runs/release_1_0.rst) wrote all 13 views of
each level and the manifest, and then ``make handoff`` ended with an error
at both levels, since the rule report, one of the views, fails on
clock-trunk wire below the trunk layers: 92.4 um at the top and 100.2 um
in the partition, against zero. Every other rule of the report passes. The
views are handed off with that miss, and with the top's two open sign-off
rows (IR drop and DRC, below and in doc/releases.rst). The channel is
signed off; the top is not.

==================  ======================================================
view                file
==================  ======================================================
layout              bwl_top.gds, with the four partitions and filler cells
abstract            bwl_top.lef
timing models       bwl_top_func_SS.lib to bwl_top_shift_FF.lib (6 files)
netlist             bwl_top.v, with bwl_channel as a block
parasitics          bwl_top.spef
constraints         bwl_top.func.sdc and bwl_top.shift.sdc
rule report         bwl_top.rules.rpt
==================  ======================================================

The abstract is written from the database, not by the tool's abstract
writer. Its pins are the signal pins and the M9 straps (VDD and VSS). It
obstructs M1 to M8 over the whole die, except the reserved M7 stripes and
the north-east keep-out on M1 to M7, which are left open for the chip. It
has no SYMMETRY line, so the block can only be placed as drawn.

Each timing model is written from its mode's SDC without the driving cell,
in a session of its own. The kit has one set of extraction rules, so one
SPEF serves every corner. The fakeregfile and fakeram SRAMs have no layout
in the kit, so the GDS holds them as empty cells named after their LEF, and
their timing views are typical only.

Placement and routing around the block
--------------------------------------

* The block must be placed unrotated, with ``adc_data`` on the west edge
  facing the deserializer, ``acq_data`` and ``acq_valid`` on the east edge
  below the keep-out, and the register port, clocks, resets and scan on the
  south edge.
* A quarter of the M7 tracks over the whole block are left free in stripes
  of 21 tracks every 80 on the 0.064 um M7 grid (1.344 um every 5.12 um,
  1,785 of 6,879 tracks), for the chip's clock and trigger nets. They appear
  as M7 obstructions everywhere except in the stripes.
* The north-east 25 x 25 um is kept out for the chip's temperature and
  process monitor. It has no cells and no wire below M8.
* M8 and M9 are reserved for supply. The block's M9 straps are its supply
  pins, and M8 holds only the pads of their via stacks. Chip routing must
  not use either layer over the block.

Power
-----

The block is fed through its M9 straps, 86 for each rail, 0.6 um wide, in
VDD and VSS pairs every 5.12 um. Sign-off's IR analysis takes every strap as
an ideal supply, so the chip's bump map is not modelled, and a real map will
read a larger drop. The IR limit of 3% per rail is shared as 0.5% inside a
partition and 2.5% from the M9 straps to the partition pins and the top's
own cells. Top sign-off 7 (release 1.0) reads 3.14% on VDD at the pins of u_channel3,
where the drop analysis puts each partition's current on one node a pin,
and ``make strap-drop`` estimates 0.096% from the M9 straps to those pins
with the current drawn along them. The top's IR drop is therefore not
signed off. SRAM power in every figure is the assumed 1.5 mW per 1R1W
macro and 2.0 mW per 128x64, so the IR figures are estimates.

Clocks and resets
-----------------

clk_dsp (1.1 GHz) and clk_reg (50 MHz) enter at the south edge and are
asynchronous to each other. Each clock port drives one BUFx12 placed beside
it, which feeds the block's tree. The timing models carry the block's clock
insertion delay, so the chip's clock tree must balance against it:

=========  ==================  ==================  ==================
clock      SS (min to max)     TT (min to max)     FF (min to max)
=========  ==================  ==================  ==================
clk_dsp    325.8 to 444.8 ps   247.0 to 346.2 ps   201.6 to 291.2 ps
clk_reg    110.0 to 128.2 ps   83.7 to 97.2 ps     68.7 to 79.8 ps
=========  ==================  ==================  ==================

These figures are the rising-edge clock-tree paths
(min_clock_tree_path and max_clock_tree_path) of release 1.3's models
(runs/release_1_3.rst), the same in both modes, without derating. They
span every register of the block: the top's own, and those inside the four
partitions, each counted at its partition's clock pin plus the partition
model's own clock-tree path (203.8 to 315.7 ps at SS). ``make handoff``
checked every model of both levels against the routed level
(scripts/handoff_models.tcl, 5 ps), and all 24 passed. Sign-off, with its
5% derating and the driving cell, reads a mean clk_dsp arrival of 420.2 ps
at SS (318.4 ps at TT, 260.8 ps at FF) at the top's port registers, and a
mean clk_reg arrival of 126.0 ps at SS (top sign-off 11). The least
clk_dsp path ends inside u_channel2 and the greatest inside u_channel0.

Release 1.2's models gave clk_dsp only 146.8 to 154.6 ps at SS: that
writer took the partitions' clock pins for sinks and wrote the arrival at
those pins without the partition's own tree, so those models must not be
used to balance a chip.

Both resets are asynchronous active-low pins that are synchronized inside,
and each domain can be reset alone. rst_dsp_n must rise while clk_dsp and
clk_reg run, because the clk_dsp side of the register port waits for the
clk_reg side's report of the reset before it takes a request.

Port timing
-----------

The budgets below count from the mean clock arrival at the block's port
registers. Every input is expected to be driven like a BUFx2_ASAP7_75t_L and
every output sees 5 fF.

====================  ========  =================================
ports                 clock     budget outside the block
====================  ========  =================================
adc_data              clk_dsp   input delay 360 ps
acq_data, acq_valid   clk_dsp   output delay 450 ps
reg_*                 clk_reg   input and output delay 8 ns
scan_in, scan_out     both      20% of the period each way
====================  ========  =================================

In scan shift both clocks run at 10 ns and the functional ports keep their
budgets. The models of both modes are in the hand-off folder, and both
modes were timed at SS, TT and FF in top sign-off 1.

What rests on estimates
-----------------------

* The SRAMs have typical timing views only. Every path through one is
  derated by 10% on top of the 5% on-chip variation, and its figures are
  estimates.
* SRAM power is assumed at 1.5 mW per 1R1W register file and 2.0 mW per
  128x64 SRAM, on top of the kit's Liberty power, so every power and IR
  figure is an estimate.
* The partitions' GDS holds the SRAMs as empty cells, so DRC and LVS take
  them as their LEF.

Scan
----

The block has 20 scan chains, all stitched by the flow. scan_en is a plain
input to every scan flop and clock gate and must be held low in function.
Every chain inverts at each flop, since the kit's scan flop has only QN, so
the tester must expect the pattern inverted after an odd number of flops.

==========  =========  =========  ============================================
chains      clock      flops      where
==========  =========  =========  ============================================
0 to 15     clk_dsp    1,325,     partition c holds chains 4c to 4c+3
                       1,325,
                       1,325 and
                       1,323
16, 18, 19  clk_dsp    1,318,     the top's clk_dsp flops, in upright bands
                       1,318 and  that start and end near the south edge
                       1,317
17          clk_reg    155        the top's clk_reg flops
==========  =========  =========  ============================================

The first two stages of the three reset synchronizers keep their
asynchronous reset and are on no chain. ``scripts/scan_shift.sh`` shifts
patterns through every chain of the routed netlists of both levels.
