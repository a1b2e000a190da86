Release notes
=============

Each release names the commit that one ``make signoff`` built from an
empty build folder in a fresh clone, and gives that run's figures. A later
release adds its section above the earlier ones and says what changed.

Release 1.1
-----------

Commit 27bfbc3, built by the run of runs/release_1_1.rst: ``make
signoff``, ``make DESIGN=bwl_channel handoff``, ``make DESIGN=bwl_top
handoff`` and ``signoff run ... --record`` and ``--release`` of both
levels, on one build folder, without a stop. The RTL is that of release
1.0; only flow scripts and constraints changed.

What changed: every input pin on a clock-trunk net is placed where a
straight via stack from the trunk layer reaches it, clear of supply straps
and reserved stripes, and each chain of one-load buffers (the top's leaf
padding) is placed in one row with each cell abutting the next, at both
levels. The channel moves lifted trunk guides onto free tracks, as the top
did, and its least input delay is 40 ps, derived from release 1.0's flat
timing, where it was 0 ps.

Trunk wire below the trunk layers, from the rule report:

==============================  ==============  ==============
level                           release 1.0     release 1.1
==============================  ==============  ==============
channel, before the ECO         94.4 um         54.1 um
channel, after the ECO          100.2 um        74.2 um
top, before the ECO             94.7 um         22.8 um
top, after the ECO              92.4 um         23.7 um
==============================  ==============  ==============

Signed off: the channel partition ``bwl_channel`` (SIGNOFF PASS, and PASS
under the release bars).

Not signed off:

* The top ``bwl_top`` is SIGNOFF OPEN on the same two ``tool:`` rows as in
  release 1.0 and fails the release bars on them (``SIGNOFF FAIL bwl_top
  (not signed off): 28 passed; failed: ir, drc``): IR drop, 3.14% on VDD
  and 2.97% on VSS at u_channel3, with ``make strap-drop`` at 0.096%, and
  1,828 M4.W.3 markers on the partition's SRAM pins, with ``make
  nested-pins`` finding 5,402 of 5,402 such edges on SRAM pins.
* The rule report still fails on trunk wire at both levels (table above),
  so ``make handoff`` ends with an error at both levels after writing every
  view and the manifest. Routing the channel's trunk nets first, with fixed
  wires, was tried on a copy and gave 63.2 um before the ECO
  (runs/trunk_wire_4.rst).

Figures of the run: the channel meets setup by 12.7 ps at SS and hold by
4.2 ps at FF (release 1.0: 1.0 and 3.4 ps), the top by 45.1 ps and 9.8 ps
(61.8 and 9.4 ps), and flat timing of both levels together by 15.0 ps
(setup, SS) and 4.2 ps (hold, FF) in function and 4.3 ps (hold, FF) in
scan shift. At FF the earliest data at a partition input is 37.5 ps after
the partition's mean register clock, 2.5 ps below the partition's 40 ps;
flat hold across the boundary meets by 8.3 ps.

Hand-off: runs/handoff_bwl_channel_1_1.txt and runs/handoff_bwl_top_1_1.txt
are the manifests of the run, with the SHA-256 of each view.
doc/integration.rst gives this run's clock-tree paths.

Open after 1.1: the two tool rows, trunk wire at both levels, the partition's
input budget against the top's launch at FF, and mutants 96, 100 and 103 of
the top (runs/mutants_round3.rst).

Release 1.0
-----------

Commit 4cd657f, built by the run of runs/release_1_0.rst: ``make
signoff``, ``make DESIGN=bwl_channel handoff``, ``make DESIGN=bwl_top
handoff`` and ``signoff run ... --release --record`` of both levels, on
one build folder, without a stop.

Signed off: the channel partition ``bwl_channel`` (SIGNOFF PASS, and PASS
under the release bars).

Not signed off:

* The top ``bwl_top`` is SIGNOFF OPEN on two rows of ``signoff/pending``
  that start with ``tool:``, and fails the release bars on them
  (``SIGNOFF FAIL bwl_top (not signed off): 28 passed; failed: ir, drc``):

  - IR drop, 3.14% on VDD and 2.97% on VSS at u_channel3 (limit 2.5%).
    The drop analysis feeds each partition's current at the middle of each
    of its M6 pins; the files of the run show 13.0 mA entering such a node
    of u_channel3, 0.87 um from the nearest stack (design review, F1).
    ``make strap-drop`` stands in and reads 0.096%.
  - DRC, 1,857 M4.W.3 markers on the partition's SRAM pins, which the
    top's check sees without the pins. ``make nested-pins`` stands in:
    5,402 of 5,402 such edges lie on SRAM pins.

* The rule report fails on clock-trunk wire below the trunk layers at both
  levels: 100.2 um in the channel and 92.4 um at the top, against zero.
  Four attempts at each level are recorded (runs/trunk_wire_1.rst,
  runs/trunk_wire_2.rst). Because of this, ``make handoff`` ends with an
  error at both levels after writing every view and the manifest.

Figures of the run: the channel meets setup by 1.0 ps at SS and hold by
3.4 ps at FF, the top by 61.8 ps and 9.4 ps, and flat timing of both
levels together by 13.2 ps (setup, SS) and 3.4 ps (hold, FF) in function
and 4.7 ps (hold, FF) in scan shift. Every figure of the fifth make
signoff repeated to the digit.

Hand-off: runs/handoff_bwl_channel_1_0.txt and runs/handoff_bwl_top_1_0.txt
are the manifests of the run (written by scripts/handoff_list.py), with
the SHA-256 of each view. doc/integration.rst gives the figures that chip
integration needs.

Open after 1.0: the two tool rows, trunk wire at both levels (release 1.1
works on it), and mutants 96, 100 and 103 of the top, which survive and
are not proved equivalent (runs/mutants_round3.rst).
