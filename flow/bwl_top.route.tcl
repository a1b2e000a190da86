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
# um, with 0 violations (runs/trunk_wire_2.rst). The channel does not take
# this step: the same step there cost 6.1 ps of setup at SS on its input
# ports (+2.0 ps became -4.1 ps before the ECO).

# Blockers of one layer: obstructions and supply wires, as
# {x1 y1 x2 y2} in database units
proc track_blockers {layer} {
  set block [ord::get_db_block]
  set boxes {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] eq $layer} {
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [$box getTechLayer] eq $layer} {
          lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
  }
  return $boxes
}

# Tracks of a layer inside [lo, hi) across its direction that no blocker
# covers along the whole span [from, to] of the guide
proc free_tracks {layer lo hi from to} {
  upvar #0 ::trunk_tracks_grid grid ::trunk_tracks_blockers blockers
  set name [$layer getName]
  lassign $grid($name) origin step count
  set vertical [expr {[$layer getDirection] eq "VERTICAL"}]
  # Half the wire width and the spacing: a track this close to a blocker is taken
  set keep [expr {[$layer getWidth] / 2 + [$layer getSpacing]}]
  set first [expr {max(0, int(ceil(double($lo - $origin) / $step)))}]
  set free 0
  for {set index $first} {$index < $count} {incr index} {
    set track [expr {$origin + $index * $step}]
    if {$track >= $hi} {
      break
    }
    set taken 0
    foreach box $blockers($name) {
      lassign $box x1 y1 x2 y2
      if {$vertical} {
        lassign [list $x1 $x2 $y1 $y2] across1 across2 along1 along2
      } else {
        lassign [list $y1 $y2 $x1 $x2] across1 across2 along1 along2
      }
      if {$track > $across1 - $keep && $track < $across2 + $keep && $along1 <= $from && $along2 >= $to} {
        set taken 1
        break
      }
    }
    if {!$taken} {
      incr free
    }
  }
  return $free
}

proc move_trunk_guides_to_free_tracks {low high} {
  set tech [ord::get_db_tech]
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set layers {}
  foreach name [list $low $high] {
    set layer [$tech findLayer $name]
    lappend layers $layer
    set grid [$block findTrackGrid $layer]
    set tracks [expr {[$layer getDirection] eq "VERTICAL" ? [$grid getGridX] : [$grid getGridY]}]
    set origin [lindex $tracks 0]
    set step [expr {[lindex $tracks 1] - $origin}]
    set count [llength $tracks]
    if {[lindex $tracks end] != $origin + ($count - 1) * $step} {
      error "trunk guides: the $name tracks are not evenly spaced"
    }
    set ::trunk_tracks_grid($name) [list $origin $step $count]
    set ::trunk_tracks_blockers($name) [track_blockers $layer]
  }
  set moved 0
  set stuck 0
  set nets 0
  foreach net [trunk_nets] {
    set net_moved 0
    foreach guide [$net getGuides] {
      set layer [$guide getLayer]
      if {$layer ni $layers} {
        continue
      }
      set box [$guide getBox]
      set vertical [expr {[$layer getDirection] eq "VERTICAL"}]
      if {$vertical} {
        lassign [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]] lo hi from to
        set die_lo [$die xMin]
        set die_hi [$die xMax]
      } else {
        lassign [list [$box yMin] [$box yMax] [$box xMin] [$box xMax]] lo hi from to
        set die_lo [$die yMin]
        set die_hi [$die yMax]
      }
      # Only segments: a guide as wide as long is a via landing
      if {$to - $from < 2 * ($hi - $lo) || [free_tracks $layer $lo $hi $from $to]} {
        continue
      }
      set width [expr {$hi - $lo}]
      set target {}
      for {set step 1} {$step <= 8 && $target eq {}} {incr step} {
        foreach offset [list [expr {-$step * $width}] [expr {$step * $width}]] {
          set new_lo [expr {$lo + $offset}]
          set new_hi [expr {$hi + $offset}]
          if {$new_lo >= $die_lo && $new_hi <= $die_hi && [free_tracks $layer $new_lo $new_hi $from $to]} {
            set target [list $new_lo $new_hi]
            break
          }
        }
      }
      if {$target eq {}} {
        incr stuck
        puts "trunk guide without a free track within 8 cells: [$net getName] [$layer getName] at [format %.2f [microns $lo]] um"
        continue
      }
      lassign $target new_lo new_hi
      set other [$tech findRoutingLayer [expr {[$layer getRoutingLevel] - 1}]]
      odb::dbGuide_destroy $guide
      # The segment in the free cells, and a bridge on the other clock layer
      # across the cells of each end
      set span_lo [expr {min($lo, $new_lo)}]
      set span_hi [expr {max($hi, $new_hi)}]
      if {$vertical} {
        odb::dbGuide_create $net $layer $layer [odb::new_Rect $new_lo $from $new_hi $to] 0
        foreach end [list [list $from [expr {$from + $width}]] [list [expr {$to - $width}] $to]] {
          lassign $end e1 e2
          odb::dbGuide_create $net $other $layer [odb::new_Rect $span_lo $e1 $span_hi $e2] 0
        }
      } else {
        odb::dbGuide_create $net $layer $layer [odb::new_Rect $from $new_lo $to $new_hi] 0
        foreach end [list [list $from [expr {$from + $width}]] [list [expr {$to - $width}] $to]] {
          lassign $end e1 e2
          odb::dbGuide_create $net $other $layer [odb::new_Rect $e1 $span_lo $e2 $span_hi] 0
        }
      }
      incr moved
      set net_moved 1
    }
    incr nets $net_moved
  }
  puts "trunk guides moved to free tracks: $moved segments in $nets nets, $stuck without a free track nearby"
  return $stuck
}
