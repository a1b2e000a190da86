Channel routing, run 3
======================

The channel was built again from its floorplan with ``make DESIGN=bwl_channel
final gds views`` on 8 threads, with three changes to the clock tree and the
router that sign-off run 3 and the rule report called for.

Leaf nets by span
-----------------

The ten worst clock pins of sign-off run 3 all sat on leaf nets that the
tree builder had made far wider than its 15 um cluster limit. Its log says
it settled on clusters of 30::

  [INFO CTS-0204] A clustering solution was found from clustering size of 30 and clustering diameter of 15.

Read on the tree of routing run 2, 44 of its 122 leaf nets spanned more than
30 um, and the six worst ran 100 to 133 um along a lane's rows on M2 to M4:

=============================  =====  ======  ==========  ===================================
leaf net (routing run 2)       loads  span    slew at TT  wire by layer (um)
=============================  =====  ======  ==========  ===================================
clknet_leaf_44_clk_dsp_regs    30     121 um  77.6 ps     M2 44, M3 24, M4 59, M6 22
clknet_leaf_31_clk_dsp_regs    30     100 um  65.5 ps     M2 26, M3 20, M4 85
clknet_leaf_83_clk_dsp_regs    30     133 um  62.3 ps     M2 16, M3 14, M4 33, M6 89
clknet_leaf_8_clk_dsp_regs     30     104 um  62.2 ps     M2 33, M3 17, M4 68, M5 4, M6 10
clknet_leaf_6_clk_dsp_regs     30     115 um  59.8 ps     M2 40, M3 15, M4 49, M6 32
clknet_leaf_56_clk_dsp_regs    28     127 um  59.1 ps     M2 21, M3 13, M4 25, M6 84
=============================  =====  ======  ==========  ===================================

``flow/cts.tcl`` now takes each leaf net's registers west to east into groups
of at most 20 um and 30 loads after the tree is built. The first group keeps
the leaf buffer, moved to its centre, and each other group gets a BUFx12 of
its own on the same parent net. It split 74 leaf nets with 93 buffers, and
the widest leaf net now spans 20 um. On the routed database before the hold
ECO the worst clock pin at TT is at 37.9 ps:

===================================================  =====  ======  ==========
leaf net (this run, before the ECO)                  loads  span    slew at TT
===================================================  =====  ======  ==========
clknet_3_2__leaf_u_octave_interpolator/g_window[1]   9      24 um   37.9 ps
clknet_3_0__leaf_u_octave_interpolator/g_window[4]   10     26 um   30.0 ps
clknet_leaf_58_clk_dsp_regs                          30     19 um   29.6 ps
clknet_leaf_65_clk_dsp_regs                          30     20 um   29.4 ps
clknet_leaf_71_clk_dsp_regs                          30     14 um   29.0 ps
===================================================  =====  ======  ==========

Trunk guides
------------

The global router gives a trunk net the clock layers (M5 and M6), yet it laid
178 um of trunk segments on M2 to M4 in 10 nets of the tree of routing run 2,
in the same places with and without the layer adjustments, after its extra
iterations to remove overflow. Before detailed routing, ``flow/route.tcl`` now
moves every such segment of a trunk net to the clock layer of its direction
and adds via guides at both ends. In this run it moved 37 segments (126 um)
in 6 nets. The detailed router still leaves short pieces below M5 where
several split buffers stand close together, so the rule report reads 77.3 um
in 22 of 178 trunk nets, down from 235.6 um in routing run 2. The longest is
23.8 um on clknet_3_4_0_clk_dsp_regs, in pieces of 1 to 8 um on M4 and M2
between neighbouring leaf buffers. This is not closed.

Global route after repair
-------------------------

The incremental global route after repair ended with overflow around the new
repair buffers (GRT-0116) and stopped the first attempt of this run. The
script now ends the incremental pass with overflow allowed and routes the
repaired netlist again in full, which converged in 11 extra iterations. The
full route moved slack a little against the repair's own estimate:

==============================  ============  ===========
figure                          routing 2     routing 3
==============================  ============  ===========
hold buffers of the tree        1,712         2,084
after tree, slow setup          +9.0 ps       +9.1 ps
after tree, fast hold           +4.8 ps       +4.7 ps
global route, slow setup        -15.5 ps      -30.0 ps
after repair and full reroute   +4.3 ps       -2.7 ps
detailed route                  35.6 min      30.4 min
DRC after routing               0             0
routed, slow setup              +23.1 ps      +5.9 ps
routed, fast hold               -3.9 ps       -1.3 ps (2 endpoints)
worst clock pin slew at TT      77.6 ps       37.9 ps
trunk wire below M5             235.6 um      77.3 um
utilization                     56.15%        56.63%
==============================  ============  ===========

The routed database missed hold at the fast corner by 1.3 ps, so ``make``
ran the hold ECO stage.

Hold ECO
--------

The ECO stage repaired hold on the routed database with the extracted
parasitics (26 buffers at a 5 ps margin, 148 nets split) and, as it has since
routing run 1, removed every signal wire and routed the block again from the
guides (34.4 min). The new routing moved other paths, and five endpoints
into the octave decimator's history register file now miss::

  final fast: setup wns 171.2 ps tns 0.0 ps, hold wns -6.3 ps tns -18.1 ps
  Startpoint: u_octave_decimator/g_window[5].even_samples[60]$_DFF_P_
  Endpoint: u_octave_decimator/u_history.u_macro
           -6.3   slack (VIOLATED)

==============================  =============  ============
figure                          before ECO     after ECO
==============================  =============  ============
slow setup                      +5.9 ps        +5.5 ps
fast hold                       -1.3 ps (2)    -6.3 ps (5)
hold buffers added              0              26
==============================  =============  ============

A full reroute does not keep the parasitics that the repair was computed
with, so this ECO cannot converge by construction. An ECO that reroutes only
the nets of the new buffers and of their neighbours is being tried on a copy
of the routed database. The top was started from this run's views.
