# Lifted trunk guides moved onto free tracks, at both levels: flow/route.tcl
# sources this file and calls move_trunk_guides_to_free_tracks after its
# guide lift. A form that gave each trunk guide segment a track of its own
# did not lower the channel's trunk wire (57.5 um against 54.1 um,
# runs/trunk_wire_5.rst) and was not kept.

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
