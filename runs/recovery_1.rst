Recovery trial builds 1 and 2
=============================

Two ``make signoff`` runs from empty build folders tried the flow changes of
runs/hold_account_1.rst on both levels: trial 1 of commit daed475 (scan
reorder by leaf, SRAM clocks two levels up, hold trim, threshold recovery,
the top's 5 ps margin with the boundary uncertainty) and trial 2 of commit
4d2c108 (the same, with one tie cell per SRAM and the threshold swaps
applied in a session of their own). Neither is a release build.

Trial 1: routing lost at the end
--------------------------------

Trial 1 started as a build of 6c6e17d, and its checkout was moved to
daed475 while the channel was routing, before the top started: the two
commits differ only in the top's SDC and settings.

The channel routed and went through its ECO. Its sign-off then failed
routing, DRC and LVS besides the record item:

::

    FAIL  routing      fail rules/Min_Area/M2: 17238 ...
    FAIL  drc          fail gds/wires: 9 wires, vias or pins of the database are missing from the GDS
                       fail rule/V1.M2.EN.2: 8866 ...
    FAIL  lvs          fail gds/wires: 9 wires, vias or pins of the database are missing from the GDS

finish.tcl wrote the final database and DEF a second time after the
threshold swaps, and so after extract_parasitics, which drops the router's
patches: the DEF held 312 RECT statements against 58,468 in the ECO's
database. Commit 4d2c108 writes the swaps to a list, and flow/vt_apply.tcl
applies them to the database saved before extraction in a session of its
own; on the same routed channel its DEF keeps 58,343.

The channel's other figures stand, since sign-off extracts and times the
database itself; they are the only sign-off figures of this trial. The top
was stopped after its final database, before its sign-off.

=======================  ===========  =========
channel                  release 1.3  trial 1
=======================  ===========  =========
placed cells             38,435       36,493
hold cells               2,736        787
setup at SS (sign-off)   +0.33 ps     +5.56 ps
hold at FF (sign-off)    +3.98 ps     +4.72 ps
cell area                5,632.5 um2  5,410.2 um2
power                    54.83 mW     54.59 mW
clock tree               3.84 mW      3.80 mW
registers                4.65 mW      4.65 mW
combinational logic      3.49 mW      3.28 mW
SRAMs                    42.85 mW     42.85 mW
leakage, in the above    0.91 mW      0.86 mW
=======================  ===========  =========

Hold cells by stage in the channel: 625 after the tree, 649 after global
route, 787 after the ECO. The tree and global route left every trimmed
cell at the 5 ps margin itself, so 139 endpoints fell below it once routed,
and the ECO padded them with 138 HB4xp67 cells. At the end the channel
holds 431 HB1xp67, 165 HB2xp67, 29 HB3xp67 and 150 HB4xp67, and 12 buffers
that hold repair placed. Threshold
recovery swapped 4,519 of 10,278 candidates (3,306 SLVT and 1,213 LVT to
RVT) and left the flow's setup at +6.7 ps.

The channel's worst setup path at SS is still an in_data path:

::

    Startpoint: in_data[38] (input port clocked by clk_dsp)
      hold3097/Y (HB4xp67_ASAP7_75t_R)   134.4 ps   the ECO's
      hold2529/Y (HB1xp67_ASAP7_75t_R)    69.4 ps   trimmed
      input2073/Y (BUFx2_ASAP7_75t_L)     35.8 ps   port buffer
      hold2530/Y (HB1xp67_ASAP7_75t_R)    37.5 ps   trimmed
                                           0.0056   slack (MET)

so the hold cells on it add up to 241 ps at SS, as in release 1.3, and the
setup slack is 0.24 ps short of release 1.2's +5.8 ps. Commit 0556f12 keeps
5 ps over the margin in the trim and trims the ECO's new cells; it has not
been through routing.

The top, in the flow: 1,177 hold cells after the tree, 1,459 delay cells
after global route (282 added), 40 more in its ECO; leaf padding 451
buffers (release 1.3: 292); threshold recovery swapped 7,856 LVT and 2 SLVT
cells to RVT; final setup +19.2 ps at SS and hold -3.5 ps at FF before the
ECO. The scan reorder removed 474 of the top's scan buffers. The padding
grew with the new channel views, whose earliest clock pin (an SRAM's) is
at 149 ps at SS against 194 ps in release 1.3, and the top's leaves spread
from 393 to 572 ps at SS before padding against 446 to 558 ps; the cause
was not read.

ECO trim on trial 1's routed channel
------------------------------------

The ECO of commit 0556f12 (its new delay cells trimmed to 2 ps over the
margin before they are placed) ran on trial 1's routed channel and its
extracted parasitics, in a scratch folder, followed by finish.tcl with the
swaps of flow/vt_apply.tcl. It found the same 139 endpoints below the
margin, and the trim took 125 of its 138 HB4xp67 to HB1xp67 and 13 to
HB2xp67. ``signoff run --only slack,clocks,electrical,routing`` on the
result:

::

    figures: wire_length_um=1.6701e+05 period_ns=0.909 setup_slack_ns=0.015539 hold_slack_ns=0.004205
    SIGNOFF PARTIAL bwl_channel (not signed off): 4 passed

Setup at SS is +15.5 ps against +5.56 ps with the untrimmed ECO, and the
routing check passes. DRC, LVS and the rest were not run on it.

Trial 2
-------

Trial 2 started as a build of 321d192 (trial 1's flow, one tie cell per
SRAM, and the finish.tcl that trial 1 failed with). Its checkout was moved
to 4d2c108 while the channel's first finish ran. Since the finish stamp
then changed, make ran the channel's finish twice: once after the first
ECO, and once more, which found -7.5 ps of setup and ran a second ECO from
the routed database with the first ECO's extraction. So trial 2's channel
is not the build of one commit in one pass; its figures are recorded for
what they show.

Channel sign-off: routing, DRC and LVS pass, with the swaps applied in a
session of their own. It fails slack, clocks and the record item:

::

    FAIL  slack   fail setup/func/SS: -0.007449 ns (at least 0), in_data[32] to in_data_q[32]$_DFF_P_/D; 3 of 11062 endpoints miss
    FAIL  clocks  fail port_skew/func/SS/clk_dsp: 0.048232 ns (at most 0.04545), in_data_q[7]$_DFF_P_/CLK at 0.3248, mean 0.2766; 89 of 295 port registers over

The setup miss is the untrimmed ECO of the in_data paths again (an
HB4xp67 of 128.6 ps ahead of the trimmed cells), which commit 0556f12
answers. The port skew miss is the in_data and coefficient registers at
the far end of the tree: at the tree stage they took their clock 20.5 to
50.3 ps after the mean of the channel's registers at SS (placement
parasitics), the coefficient registers up to 49.5 ps.

=======================  ===========  =========
channel                  release 1.3  trial 2
=======================  ===========  =========
placed cells             38,435       36,190
hold cells               2,736        744
tie cells                275          12
setup at SS (sign-off)   +0.33 ps     -7.45 ps
hold at FF (sign-off)    +3.98 ps     +3.58 ps
cell area                5,632.5 um2  5,395.9 um2
power                    54.83 mW     54.47 mW
clock tree               3.84 mW      3.68 mW
registers                4.65 mW      4.65 mW
combinational logic      3.49 mW      3.29 mW
SRAMs                    42.85 mW     42.86 mW
leakage, in the above    0.91 mW      0.86 mW
=======================  ===========  =========

Trial 2's top, in the flow: 22,197 placed cells (release 1.3: 23,498),
1,366 hold cells after the tree, 1,649 after global route and 1,673 at the
end (release 1.3: 2,228, so 25% fewer), 815 clock buffers (617) and 21
tie cells (525). Threshold recovery swapped 7,617 LVT cells to RVT. After
its ECO the flow read setup +18.2 ps at SS and hold +4.6 ps at FF. Its
sign-off passed every check but four: ir and drc, OPEN on their tool rows
(3.13% at u_channel3, 1,855 M4.W.3 markers), levels, since trial 2's
channel failed, and record, whose cell area, setup slack and wire length
moved beyond their bands. Setup +18.2 ps at SS and hold +4.6 ps at FF in
sign-off.

=======================  ===========  =========
top                      release 1.3  trial 2
=======================  ===========  =========
placed cells             23,498       22,197
hold cells               2,228        1,673
clock buffers            617          815
cell area                3,577.9 um2  3,427.5 um2
power                    298.91 mW    298.40 mW
clock tree               6.22 mW      7.69 mW
registers                6.80 mW      6.72 mW
combinational logic      6.20 mW      5.74 mW
macros                   279.69 mW    278.25 mW
leakage, in the above    1.06 mW      1.05 mW
=======================  ===========  =========

The top's clock tree power rose by 1.47 mW with the 198 more clock
buffers that the leaf padding placed; that rise is a miss to read before
a release.

Input capture leaves one level up
---------------------------------

``PORT_LEAVES_UP`` in flow/bwl_channel.mk takes the leaf buffers of
the registers that capture input ports (12 leaves in the channel) one tree
level higher. On trial 2's placed channel, at the tree stage with the trim
of 0556f12 (5 ps over the margin, where trial 2 trimmed to the margin
itself), the in_data registers then took their clock 2.4 ps before to
6.7 ps after the mean at SS (13.0 to 19.9 ps after it at FF), the
coefficient registers up to 11.2 ps after it, and the worst setup path into
in_data_q read +10.0 ps at SS against +2.0 ps in trial 2's own tree stage.
Hold cells were 588 against 577. The output registers (out_data) stay 29
to 41 ps after the mean at SS, as before. Not yet routed or signed off.

Trial 3 builds the channel of commit 3ee8237 in one pass (``make
DESIGN=bwl_channel place check final gds views``, then its sign-off). Its
tree stage read 588 hold cells and setup +13.3 ps at SS, its global route
+6.1 ps (trials 1 and 2: -18.6 ps), and its first finish, after threshold
recovery, setup +15.1 ps at SS and hold -3.7 ps at FF, so its ECO ran.
The ECO found 91 endpoints below the margin and trimmed its 90 new delay
cells (89 to HB1xp67). Sign-off then failed the record item alone, whose
cell area moved beyond its band (5,387.0 against 5,632.5 um2):

::

    SIGNOFF FAIL bwl_channel (not signed off): 28 passed; failed: record

Setup +15.1 ps at SS and hold +4.3 ps at FF in sign-off; port skew 42.4 ps
(at most 45.5 ps), routing, DRC and LVS pass. 36,161 placed cells (the
account's count equals sign-off's), 719 hold cells, 12 tie cells. Power
54.46 mW: clock tree 3.68, registers 4.64, combinational logic 3.28,
SRAMs 42.86, leakage 0.86 mW. The top was not built on this channel.

Not done
--------

- A build of one commit in one pass with all of the above, through
  sign-off of both levels.
- The top's hold cells fell by a third, not by half, and its leaf padding
  grew.
- The channel's placed-cell count from scripts/cell_account.tcl is 3 below
  sign-off's at the end of trial 2 (36,187 against 36,190); the difference
  was not found.
