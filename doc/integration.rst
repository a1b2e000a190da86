Integration notes
=================

``bwl_top`` is a hard block of 440.208 x 220.050 um with its signals on M1
to M7 and its supply on M8 and M9. This page lists what chip integration
needs to place it, feed it and time it. The ports and registers are in the
interface description.

Views
-----

``make DESIGN=bwl_top final gds views`` builds the hand-off views in
``build/flow/bwl_top/``, after ``make DESIGN=bwl_channel final gds views``
has built the partition's:

==================  ======================================================
view                file
==================  ======================================================
layout              6_final.gds, with the four partitions
abstract            bwl_top.lef
timing models       bwl_top_SS.lib, bwl_top_TT.lib, bwl_top_FF.lib
netlist             6_final.v, with bwl_channel as a block
parasitics          6_final.spef
constraints         constraints/bwl_top.func.sdc and bwl_top.shift.sdc
==================  ======================================================

The fakeregfile and fakeram SRAMs have no layout in the kit, so the GDS
holds them as empty cells named after their LEF. The top is not routed at
this revision, so its views do not exist yet. The timing models are written
from the functional constraints, one corner a session. A model for the
shift mode and a check that the abstract shows the reserved stripes and the
keep-out are still to be done.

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
* M8 and M9 are the block's supply mesh. Chip routing must not use them
  over the block.

Power
-----

The block is fed from the chip's bump array, assumed at 40 um pitch with
VDD and VSS alternating. Each bump is modelled as a pad footprint on the M9
straps for the block's IR analysis. The IR limit of 3% per rail is shared as
0.5% inside a partition and 2.5% from the bumps to the partition pins. A
different bump map changes the top's figure and needs a new run. SRAM power
in every figure is the assumed 1.5 mW per 1R1W macro and 2.0 mW per 128x64,
so the IR figures are estimates.

Clocks and resets
-----------------

clk_dsp (1.1 GHz) and clk_reg (50 MHz) enter at the south edge and are
asynchronous to each other. The timing models carry the block's clock
insertion delay, so the chip clock tree must balance against it. Both
resets are asynchronous active-low pins that are synchronized inside, and
each domain can be reset alone.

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
budgets.
