acq_valid repair and the build of a9ddf0b
=========================================

The fault
---------

A limiting channel restarted while it was still filling could show one or
two words of its previous run with ``acq_valid`` high. It happened when the
restart reached the partition pin one or two cycles before the old run's
first ``out_valid``. The lane's arming rule in ``bypass_select`` was
``limiter_armed <= limiter_armed || !limiter_word_valid`` after the APPLY's
clear, so a low limiter valid of the old run, seen before the restart had
reached the partition's ``out_valid`` register, armed the lane. The old
run's first ``out_valid`` then came through as good.

We did not take a fixed number of ignored cycles after the clear, since that
would tie the top to the partition's delay from restart to out_valid. The
partition now sends ``out_run``, a parity bit that flips at the edge where
the sequencer drops ``valid`` for a restart, registered with ``out_valid``.
The lane flips its own parity with the strobe that sends the restart and
takes a limiter word as valid only when the two match (commit a4f796c). The
new port is on the east edge with ``out_valid``, in the channel's output
budget. The formal wrappers and the scan bench connect it, and
``formal/launch_proof.sh`` still gives PROOF PASS.

The test
--------

The bench run ``restart_fill`` (commit 986691a) restarts a filling channel
from 8 cycles before to 2 cycles after its first ``out_valid`` at the
partition, one restart per cycle, at rate 0 on channels 0 and 1 and from 3
cycles before to 0 at rate 1. From the APPLY request to the new run's first
good word, ``acq_valid`` and ``acq_data`` of the channel must be 0 in every
cycle. On the RTL before the repair (19a0a71) it failed at 2 and 1 cycles
before, at both rates, with 20 failed checks, first with:

::

    BENCH FAIL channel 0 cycle 54430: acq_valid rose before the APPLY was acknowledged (limiter rate 0 shape 0 deskew 0+0)
    BENCH FAIL cycle 54430: channel 0 has acq_valid 1 and acq_data 0d720d770d7c0d800d840d880d8b0d8d after the APPLY of cycle 54386, before its first good word at 56734

With the repair, ``signoff run --only lock,design,bench`` passes 16 of 16
bench items at the top and 14 of 14 for the channel. The bench has twelve
runs, 32 s together on a loaded machine.

The build
---------

``make signoff`` of a4f796c ran from an empty build folder in a fresh clone,
in 2 h 53 min. Its two sign-off runs failed the record item, since the cell
area and the top's setup slack moved by more than the recorded bands, and
the top failed the levels item with the channel. ``signoff run --record``
of both levels on that build, in a checkout of 986691a, gave channel SIGNOFF
PASS and top SIGNOFF OPEN on its two tool rows, and wrote runs/signoff.csv.
``make signoff`` of a9ddf0b then ran on the same build folder. Every layout
stage of both levels was up to date, since their inputs are equal, so it
ran sign-off of both levels and our own checks again.

Results, against release 1.3:

==============================  ===================  ===================
figure                          this build           release 1.3
==============================  ===================  ===================
channel setup at SS             +14.8 ps             +0.3 ps
channel hold at FF              +4.8 ps              +4.0 ps
channel port skew               32.0 ps              39.7 ps
top setup at SS                 +19.9 ps             +68.0 ps
top port skew                   34.7 ps              24.2 ps
top hold at FF                  +4.0 ps              +4.7 ps
flat setup (func, SS)           +15.5 ps             +14.8 ps
flat hold (func, FF)            +4.0 ps              +4.0 ps
top clock arrival at SS         454.0 ps             420.2 ps
placed cells, channel           36,109               38,435
placed cells, top               21,984               23,498
hold cells, channel             630                  2,736
hold cells, top                 1,472                2,228
clock buffers, channel          632                  641
clock buffers, top              818                  617
power, channel                  54.43 mW             54.83 mW
power, top in all               298.28 mW            298.91 mW
top clock tree power            7.77 mW              6.22 mW
SLVT share, channel             13.9%                20.9%
trunk wire, channel             26.4 um (15 nets)    32.5 um (19 nets)
trunk wire, top                 23.7 um (12 nets)    8.4 um (6 nets)
top IR in sign-off (open)       3.12% VDD            3.15% VDD
top DRC (open, M4.W.3 only)     1,822 markers        1,857 markers
==============================  ===================  ===================

The cell and power figures are from ``make account`` and sign-off's
report on this build. Hold and clock cells are counted on the final
databases.

Top tool rows
-------------

The DRC row now names rule M4.W.3 alone. In both top sign-off runs every
other DRC item passed (3 of 4 items), so no other rule has a marker. The
IR row still opens the whole check, and ``make strap-drop`` now also runs
scripts/top_cell_drop.py on the top sign-off's voltage files. On this build
the top's own cells read:

::

    top cell drop: VDD: PASS worst 2.151% (15.06 mV) at gen_lane[0].u_deskew/u_low.u_macro (398.3800, 40.4160), 1143146 top cell nodes, share 2.5%
    top cell drop: VSS: PASS worst 1.372% (9.60 mV) at gen_lane[3].u_deskew/u_high.u_macro (409.7200, 174.8640), 1143146 top cell nodes, share 2.5%

Sign-off's own figure, 3.12% on VDD and 2.96% on VSS, is at u_channel3's
M6 pin nodes as before.

Misses and what was not run
---------------------------

- Trunk wire at the top rose from 8.4 um in 6 of 392 trunk nets to 23.7 um
  in 12 of 599. In the final database 371 of the 597 clock nets that drive
  a buffer drive a leaf padding buffer (a short OpenROAD query, not kept in
  the tree), so the padding makes most of the trunk nets, and each of the
  five nets with the longest pieces (4.5 to 1.9 um) drives padding buffers
  alone (3 to 8 of them). The other seven nets were not read. In the
  channel trunk wire fell from 32.5 to 26.4 um.
- The top's clock tree draws 7.77 mW against 6.22 mW. Leaf padding put 507
  buffers in three rounds, with the leaves spread from 419.2 to 612.5 ps
  at SS before padding. This is the same miss as in the recovery trials.
- The top's hold cells fell by a third, not by half.
- The block places 4 x 36,109 + 21,984 = 166,420 cells against the plan's
  about 124,000.
- The hand-off, ``signoff run --release`` and a build from an empty folder
  of a9ddf0b itself were not run.
