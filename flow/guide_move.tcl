# Lifted trunk guides moved onto free tracks, for the levels whose route
# file sources this one (flow/bwl_top.route.tcl, flow/bwl_channel.route.tcl).
# flow/route.tcl calls move_trunk_guides_to_free_tracks after its guide lift
# when it is defined.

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

# The spans of each track of a layer that blockers take, by track index: a
# track is taken within half the wire's width and the layer's spacing to
# the blocker's width, 0.088 um from an M6 supply strap of 0.288 um, whose
# spacing is 0.072 um
proc index_blockers {layer} {
  upvar #0 ::trunk_tracks_grid grid
  set name [$layer getName]
  lassign $grid($name) origin step count
  set vertical [expr {[$layer getDirection] eq "VERTICAL"}]
  set spans {}
  foreach box [track_blockers $layer] {
    lassign $box x1 y1 x2 y2
    if {$vertical} {
      lassign [list $x1 $x2 $y1 $y2] across1 across2 along1 along2
    } else {
      lassign [list $y1 $y2 $x1 $x2] across1 across2 along1 along2
    }
    set keep [expr {[$layer getWidth] / 2 + [$layer getSpacing [expr {$across2 - $across1}] [expr {$along2 - $along1}]]}]
    set first [expr {max(0, int(floor(double($across1 - $keep - $origin) / $step)))}]
    for {set index $first} {$index < $count} {incr index} {
      set track [expr {$origin + $index * $step}]
      if {$track >= $across2 + $keep} {
        break
      }
      if {$track > $across1 - $keep} {
        dict lappend spans $index [list $along1 $along2]
      }
    }
  }
  set ::trunk_tracks_blockers($name) $spans
}

# Tracks of a layer inside [lo, hi) across its direction that no blocker
# comes near along the span [from, to] of a guide, and that no trunk segment
# placed before holds there (with a pitch at each end)
proc free_track_list {layer lo hi from to} {
  upvar #0 ::trunk_tracks_grid grid ::trunk_tracks_blockers blockers ::trunk_tracks_taken taken
  set name [$layer getName]
  lassign $grid($name) origin step count
  set first [expr {max(0, int(ceil(double($lo - $origin) / $step)))}]
  set free {}
  for {set index $first} {$index < $count} {incr index} {
    set track [expr {$origin + $index * $step}]
    if {$track >= $hi} {
      break
    }
    set clear 1
    if {[dict exists $blockers($name) $index]} {
      foreach span [dict get $blockers($name) $index] {
        lassign $span a b
        if {$a <= $to && $b >= $from} {
          set clear 0
          break
        }
      }
    }
    if {$clear && [info exists taken($name,$index)]} {
      foreach span $taken($name,$index) {
        lassign $span a b
        if {$a - $step < $to && $b + $step > $from} {
          set clear 0
          break
        }
      }
    }
    if {$clear} {
      lappend free $index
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
    index_blockers $layer
  }
  # Every trunk segment on the two layers, longest first, takes a track of
  # its own: the one its guide holds when one is free there, else one in the
  # nearest band of cells within 8 bands, where the guide moves. Release 1.1
  # moved a guide only when its band had no free track at all, and in the
  # channel the window-gate trunks of the octave decimator shared the one M6
  # track beside the supply straps at y 22.5 to 23.2 um, so that the rest
  # took M4 (runs/trunk_wire_4.rst).
  array unset ::trunk_tracks_taken
  set segments {}
  foreach net [trunk_nets] {
    foreach guide [$net getGuides] {
      set layer [$guide getLayer]
      if {$layer ni $layers} {
        continue
      }
      set box [$guide getBox]
      set vertical [expr {[$layer getDirection] eq "VERTICAL"}]
      if {$vertical} {
        lassign [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]] lo hi from to
      } else {
        lassign [list [$box yMin] [$box yMax] [$box xMin] [$box xMax]] lo hi from to
      }
      # Only segments: a guide as wide as long is a via landing
      if {$to - $from < 2 * ($hi - $lo)} {
        continue
      }
      lappend segments [list [expr {$to - $from}] [$net getName] $net $guide $layer $lo $hi $from $to]
    }
  }
  set segments [lsort -integer -decreasing -index 0 [lsort -index 1 $segments]]
  set moved 0
  set stuck 0
  set moved_nets {}
  foreach segment $segments {
    lassign $segment length name net guide layer lo hi from to
    set vertical [expr {[$layer getDirection] eq "VERTICAL"}]
    set die_lo [expr {$vertical ? [$die xMin] : [$die yMin]}]
    set die_hi [expr {$vertical ? [$die xMax] : [$die yMax]}]
    set width [expr {$hi - $lo}]
    set target {}
    foreach step {0 1 2 3 4 5 6 7 8} {
      foreach offset [lsort -unique [list [expr {-$step * $width}] [expr {$step * $width}]]] {
        set new_lo [expr {$lo + $offset}]
        set new_hi [expr {$hi + $offset}]
        if {$new_lo < $die_lo || $new_hi > $die_hi} {
          continue
        }
        set tracks [free_track_list $layer $new_lo $new_hi $from $to]
        if {[llength $tracks]} {
          set target [list $new_lo $new_hi [lindex $tracks 0]]
          break
        }
      }
      if {$target ne {}} {
        break
      }
    }
    if {$target eq {}} {
      incr stuck
      puts "trunk guide without a free track within 8 cells: $name [$layer getName] at [format %.2f [microns $lo]] um"
      continue
    }
    lassign $target new_lo new_hi track
    lappend ::trunk_tracks_taken([$layer getName],$track) [list $from $to]
    if {$new_lo == $lo} {
      continue
    }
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
    dict set moved_nets $name 1
  }
  set nets [dict size $moved_nets]
  puts "trunk guide segments: [llength $segments], each with a track of its own"
  puts "trunk guides moved to free tracks: $moved segments in $nets nets, $stuck without a free track nearby"
  return $stuck
}
