# The channel's steps before global routing: lifted trunk guides moved onto
# free tracks (flow/guide_move.tcl), as at the top. On a copy of the third
# make signoff's global route the step took the channel's trunk wire below
# M5 from 94.4 um to 55.8 um, but cost setup on the in_data input paths
# (+2.0 ps became -4.1 ps at SS), which then carried about 237 ps of hold
# cells for a minimum input delay of 0 ps (runs/trunk_wire_1.rst). The
# partition's minimum input delay now follows the top's real launch
# (constraints/bwl_channel.flow.sdc), so those paths carry less hold delay.
source $::env(FLOW_DIR)/guide_move.tcl
