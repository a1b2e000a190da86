# Clock drivers at the clock ports
# The tree builder puts each root buffer at the centre of its sinks, 60 to
# 106 um north of the port on the south edge, so the external driver (a BUFx2
# in the SDC) would carry that wire alone. A BUFx12 beside each port takes
# over every load of the port net, so the wire to the roots runs from a
# strong driver on the trunk layers.
set block [ord::get_db_block]
set buffer_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
foreach port {clk_dsp clk_reg} {
  set bterm [$block findBTerm $port]
  set port_net [$bterm getNet]
  set loads [$port_net getITerms]
  set driver [odb::dbInst_create $block $buffer_master clkbuf_port_$port]
  set net [odb::dbNet_create $block clknet_port_$port]
  $net setSigType CLOCK
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
  }
  [$driver findITerm A] connect $port_net
  [$driver findITerm Y] connect $net

  set box [$bterm getBBox]
  set core [$block getCoreArea]
  set x [expr {([$box xMin] + [$box xMax]) / 2 - [$buffer_master getWidth] / 2}]
  $driver setLocation $x [$core yMin]
  $driver setPlacementStatus PLACED
  puts "clock port $port: [llength $loads] loads moved behind [$driver getName]"
}
global_connect
detailed_placement
check_placement

# Clock pin windows in the partitions' M6 blockage
# A partition's clk_dsp pin is on M6 just inside its south edge, where the
# top blocks M6, so the router could reach it neither on M6 nor by a via
# from M7 (an M5 pin there gave four shorts with the blockage in the first
# full top route). The blockage gets a window 3 um wide and 0.6 um high over
# each partition's clock pin. The partition has no other M6 shape within
# 0.9 um of its south edge there.
foreach partition [instances_of bwl_channel] {
  set pin [[$partition findITerm clk_dsp] getBBox]
  set box [$partition getBBox]
  set m6 [[ord::get_db_tech] findLayer M6]
  foreach obstruction [$block getObstructions] {
    set outline [$obstruction getBBox]
    if {[$outline getTechLayer] ne $m6 || [$outline xMin] != [$box xMin] || [$outline yMin] != [$box yMin]
        || [$outline xMax] != [$box xMax] || [$outline yMax] != [$box yMax]} {
      continue
    }
    odb::dbObstruction_destroy $obstruction
    set x1 [expr {[$pin xMin] - [um 1.5]}]
    set x2 [expr {[$pin xMax] + [um 1.5]}]
    set y2 [expr {[$box yMin] + [um 0.6]}]
    odb::dbObstruction_create $block $m6 [$box xMin] [$box yMin] $x1 [$box yMax]
    odb::dbObstruction_create $block $m6 $x2 [$box yMin] [$box xMax] [$box yMax]
    odb::dbObstruction_create $block $m6 $x1 $y2 $x2 [$box yMax]
    puts "M6 window over [$partition getName]/clk_dsp"
  }
}

# Lifted trunk guides moved onto free tracks
# flow/route.tcl calls move_trunk_guides_to_free_tracks after its guide lift
# when the level's route file defines it, as this one does. The lift moves a
# trunk segment that the global router laid on M2 to M5 to the clock layer of
# its direction in the same global-routing cells. Here a cell is 0.57 um
# wide, and a reserved M7 stripe (1.344 um) or a pair of M6 supply straps
# (0.67 um) can cover it whole. A guide lifted into such cells has no track,
# so the detailed router left it and ran the segment on M5 or M4 as the
# global router had laid it: most of the top's 364.0 um of trunk wire below
# M6 in the third make signoff lay under the stripes at x 388.85 to 390.19
# (beside the partitions) and x 4.85 to 6.19 (west strip), or under the M6
# straps at y 17.1 to 17.8. Each trunk guide on a clock layer whose cells
# hold no free track of that layer moves sideways to the nearest cells that
# hold one, and a guide on the layer below bridges each end across to it, so
# the segment keeps its ends: M6 for a segment on M7, M5 for a segment on M6,
# whose end cells on M6 are the blocked ones. On a copy of that make
# signoff's global route the detailed route had 178.1 um left against 373.3
# um, with 0 violations (runs/trunk_wire_2.rst). The procedures are in
# flow/guide_move.tcl, which the channel's route file sources as well.

source $::env(FLOW_DIR)/guide_move.tcl
