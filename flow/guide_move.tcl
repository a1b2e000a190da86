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

# One trunk per row, a trial's step that the flow does not use (TRUNK_ROWS
# in flow/route.tcl): it raised the channel's trunk wire from 40.4 to 60.4 um
# (runs/trunk_wire_7.rst). Guides cannot name a track, so each trunk segment
# that overlaps another trunk net's segment in its global-route row moves to
# the nearest row within four, on the side of its net's pins, where no other
# trunk runs over its span and the layer has a free track, with bridges on
# the other trunk layer at its ends. Longer segments keep their rows first.
proc separate_trunk_rows {layer_name other_name} {
  set tech [ord::get_db_tech]
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set layer [$tech findLayer $layer_name]
  set other [$tech findLayer $other_name]
  if {[$layer getDirection] ne "HORIZONTAL"} {
    error "trunk rows: $layer_name is not horizontal"
  }
  set segments {}
  foreach net [trunk_nets] {
    set ys {}
    foreach iterm [$net getITerms] {
      set box [$iterm getBBox]
      lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    set pin_y [expr {[llength $ys] ? [::tcl::mathop::+ {*}$ys] / [llength $ys] : 0}]
    foreach guide [$net getGuides] {
      if {[$guide getLayer] ne $layer} {
        continue
      }
      set box [$guide getBox]
      if {[$box dx] < 2 * [$box dy]} {
        continue
      }
      lappend segments [list $net $guide [$box xMin] [$box yMin] [$box xMax] [$box yMax] $pin_y [$box dx]]
    }
  }
  set segments [lsort -integer -decreasing -index 7 $segments]

  # Rows taken, by their lower edge: {x1 x2 net}
  set taken [dict create]
  set shared 0
  set moved 0
  set stuck 0
  foreach segment $segments {
    lassign $segment net guide x1 y1 x2 y2 pin_y
    set height [expr {$y2 - $y1}]
    set overlaps {}
    foreach row [list $y1] {
      if {[dict exists $taken $row]} {
        foreach span [dict get $taken $row] {
          lassign $span a b owner
          if {$owner ne [$net getName] && $a < $x2 && $b > $x1} {
            lappend overlaps $owner
          }
        }
      }
    }
    if {![llength $overlaps]} {
      dict lappend taken $y1 [list $x1 $x2 [$net getName]]
      continue
    }
    incr shared
    set side [expr {$pin_y >= ($y1 + $y2) / 2 ? 1 : -1}]
    set target {}
    foreach step {1 2 3 4} {
      foreach direction [list $side [expr {-$side}]] {
        set new_y1 [expr {$y1 + $direction * $step * $height}]
        set new_y2 [expr {$new_y1 + $height}]
        if {$new_y1 < [$die yMin] || $new_y2 > [$die yMax]} {
          continue
        }
        set clear 1
        if {[dict exists $taken $new_y1]} {
          foreach span [dict get $taken $new_y1] {
            lassign $span a b owner
            if {$owner ne [$net getName] && $a < $x2 && $b > $x1} {
              set clear 0
              break
            }
          }
        }
        if {$clear && [free_tracks $layer $new_y1 $new_y2 $x1 $x2]} {
          set target $new_y1
          break
        }
      }
      if {$target ne {}} {
        break
      }
    }
    if {$target eq {}} {
      incr stuck
      dict lappend taken $y1 [list $x1 $x2 [$net getName]]
      continue
    }
    set new_y1 $target
    set new_y2 [expr {$new_y1 + $height}]
    odb::dbGuide_destroy $guide
    odb::dbGuide_create $net $layer $layer [odb::new_Rect $x1 $new_y1 $x2 $new_y2] 0
    set span_lo [expr {min($y1, $new_y1)}]
    set span_hi [expr {max($y2, $new_y2)}]
    foreach end [list [list $x1 [expr {$x1 + $height}]] [list [expr {$x2 - $height}] $x2]] {
      lassign $end e1 e2
      odb::dbGuide_create $net $other $layer [odb::new_Rect $e1 $span_lo $e2 $span_hi] 0
    }
    dict lappend taken $new_y1 [list $x1 $x2 [$net getName]]
    incr moved
  }
  puts "trunk rows: [llength $segments] segments on $layer_name, $shared sharing a row with another trunk, $moved moved, $stuck left"
  return $stuck
}
