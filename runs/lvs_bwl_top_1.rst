Top LVS shorts: cause
=====================

Top sign-off 1 reported two shorts of a supply with signal nets, on M4,
beside the deskew register files::

  shorts  fail  2 shorts: VSS to _024_ to adc_data[116] to adc_data[119]
                (the database has no metal on M4 at 412.464 205.710 um),
                VDD to _035_ to _046_ to adc_data[20] (the database has no
                metal on M4 at 397.296 164.850 um)

We listed every shape within 1 um of each marker on M3, M4 and M5 in the
routed database, in the GDS and in the register file's LEF as sign-off
reads it. The database holds only supply vias of the grid there
(``VIA45_1_2_58_58`` with an M4 pad of 0.104 x 0.024 um), the M5 straps and
no signal wire. The LEF of fakeregfile_64x64 is the same file in the flow and
in sign-off, and its pins and obstructions join no signal at either point.
The GDS has one more M4 box of 0.132 x 0.096 um at each via, inside the via
cell ``VIA_VIA45_1_2_58_58``.

The partition's DEF defines a via of the same name with larger pads (M4
enclosure of 66 by 48 nm against the top's 52 by 12 nm), since the name
encodes only the cut array. flow/gds.py kept the top's via cells and then
read the partition's GDS into the same layout, and KLayout adds the shapes
of a cell of the same name to the existing cell. Every supply via of that
name in the top then carried the partition's pad. Of the top's 27,165 such
vias, 1,637 overlap a routed M4 signal wire in the database. The two
markers are sample points of each supply's shorted group, not the contacts
themselves (for example, adc_data[20] runs on M4 at y 53.664 to 53.688 um
under a VDD pad at y 53.682 to 53.778 um).

Fix
---

flow/gds.py renames the level's own via cells (``bwl_top_VIA_...``) before
the blocks' layouts are read, and stops with an error if reading them adds
any shape to one of the level's via cells. The GDS stage now has its own
stamp over flow/gds.py and the blocks' GDS, so a change of either streams it
again.

==========================================  ==============  ==============
figure                                      top routing 5   re-streamed
==========================================  ==============  ==============
shorts in sign-off's lvs check              2               0
top supply vias over an M4 signal wire      1,637           0
lvs items passed                            6 of 7          7 of 7
==========================================  ==============  ==============

The re-streamed GDS was written from the routed DEF of top routing run 5
with the fixed script, and ``signoff run --only lvs`` was run on it with a
copy of the configuration whose only change named that GDS (456 s, PASS).
The guard was run once without the rename on the same inputs and stopped
with "a block's GDS adds shapes to the via cells VIA_VIA45_1_2_58_58", so
it is seen to fail on the faulty merge.

Not checked here: DRC of the re-streamed GDS (the larger pads probably
caused part of the M4 and M5 markers of top sign-off 1 as well), and the
partition's interior in the top's GDS, which now uses only the partition's
own via cells, as in the partition's own sign-off.
