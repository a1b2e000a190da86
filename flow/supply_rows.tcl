# A supply strap of 0.288 um keeps other M6 metal 0.072 um away by the
# layer's spacing table, not the 0.032 um that the guide move counts, so a
# guide row beside a pair can pass as free there and hold no trunk track.

# Straps of the layer widened by half a wire and their spacing:
# {y1 y2 x1 x2} in database units
proc supply_row_spans {layer} {
  set block [ord::get_db_block]
  set half [expr {[$layer getWidth] / 2}]
  set spans {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [$box getTechLayer] ne $layer} {
          continue
        }
        set keep [expr {$half + [$layer getSpacing [expr {[$box yMax] - [$box yMin]}]]}]
        lappend spans [list [expr {[$box yMin] - $keep}] [expr {[$box yMax] + $keep}] [$box xMin] [$box xMax]]
      }
    }
  }
  return $spans
}

# Whether a track of the layer in [lo, hi) stays clear of every span that
# overlaps [from, to] along it
proc supply_row_has_track {layer lo hi from to} {
  upvar #0 ::supply_row_spans spans ::supply_row_tracks tracks
  lassign $tracks origin step count
  set first [expr {max(0, int(ceil(double($lo - $origin) / $step)))}]
  for {set index $first} {$index < $count} {incr index} {
    set track [expr {$origin + $index * $step}]
    if {$track >= $hi} {
      break
    }
    set clear 1
    foreach span $spans {
      lassign $span y1 y2 x1 x2
      if {$track > $y1 && $track < $y2 && $x1 < $to && $x2 > $from} {
        set clear 0
        break
      }
    }
    if {$clear} {
      return 1
    }
  }
  return 0
}

proc supply_rows_setup {layer} {
  set block [ord::get_db_block]
  set ys [[$block findTrackGrid $layer] getGridY]
  set ::supply_row_tracks [list [lindex $ys 0] [expr {[lindex $ys 1] - [lindex $ys 0]}] [llength $ys]]
  set ::supply_row_spans [supply_row_spans $layer]
}

# Trunk guides on the horizontal trunk layer in a row without a clear track,
# and vias onto it there, move to the nearest clear row within 8, with
# bridges across both rows at their ends. A via left behind in the old row
# stopped the detailed router with DRT-0229.
proc move_trunk_guides_off_supply_rows {low high} {
  set tech [ord::get_db_tech]
  set block [ord::get_db_block]
  set die [$block getDieArea]
  foreach name [list $low $high] {
    set layer [$tech findLayer $name]
    if {[$layer getDirection] eq "HORIZONTAL"} {
      set across $layer
    } else {
      set along $layer
    }
  }
  set below [$tech findRoutingLayer [expr {[$across getRoutingLevel] - 1}]]
  supply_rows_setup $across
  set moved 0
  set stuck 0
  set nets 0
  foreach net [trunk_nets] {
    set net_moved 0
    foreach guide [$net getGuides] {
      set via [$guide getViaLayer]
      if {$via eq "NULL" || $via eq ""} {
        set via [$guide getLayer]
      }
      set landing [expr {[$guide getLayer] eq $below && $via eq $across}]
      if {[$guide getLayer] ne $across && !$landing} {
        continue
      }
      set box [$guide getBox]
      lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] from lo to hi
      if {[supply_row_has_track $across $lo $hi $from $to]} {
        continue
      }
      set height [expr {$hi - $lo}]
      set target {}
      for {set step 1} {$step <= 8 && $target eq {}} {incr step} {
        foreach offset [list [expr {-$step * $height}] [expr {$step * $height}]] {
          set new_lo [expr {$lo + $offset}]
          set new_hi [expr {$hi + $offset}]
          if {$new_lo >= [$die yMin] && $new_hi <= [$die yMax] && [supply_row_has_track $across $new_lo $new_hi $from $to]} {
            set target [list $new_lo $new_hi]
            break
          }
        }
      }
      if {$target eq {}} {
        incr stuck
        puts "trunk guide under a supply strap without a clear row within 8: [$net getName] at y [format %.2f [microns $lo]] um"
        continue
      }
      lassign $target new_lo new_hi
      set layer [$guide getLayer]
      odb::dbGuide_destroy $guide
      odb::dbGuide_create $net $layer $via [odb::new_Rect $from $new_lo $to $new_hi] 0
      set span_lo [expr {min($lo, $new_lo)}]
      set span_hi [expr {max($hi, $new_hi)}]
      if {$landing} {
        odb::dbGuide_create $net $below $below [odb::new_Rect $from $span_lo $to $span_hi] 0
      }
      set ends [list [list $from [expr {min($to, $from + $height)}]] [list [expr {max($from, $to - $height)}] $to]]
      foreach end [lsort -unique $ends] {
        lassign $end e1 e2
        odb::dbGuide_create $net $across $along [odb::new_Rect $e1 $new_lo $e2 $new_hi] 0
        odb::dbGuide_create $net $along $along [odb::new_Rect $e1 $span_lo $e2 $span_hi] 0
      }
      incr moved
      set net_moved 1
    }
    incr nets $net_moved
  }
  puts "trunk guides moved off supply rows: $moved guides in $nets nets, $stuck without a clear row nearby"
  return $stuck
}

# Pins of clock buffers on trunk nets with no track of the layer clear of
# the straps along the pin, where a stack from the pin cannot pass the layer
proc clock_pins_in_supply_rows {layer_name {list 0}} {
  set layer [[ord::get_db_tech] findLayer $layer_name]
  supply_rows_setup $layer
  set covered 0
  foreach net [trunk_nets] {
    foreach iterm [$net getITerms] {
      if {[[[$iterm getInst] getMaster] isBlock]} {
        continue
      }
      set pin [$iterm getBBox]
      if {![supply_row_has_track $layer [$pin yMin] [$pin yMax] [$pin xMin] [$pin xMax]]} {
        incr covered
        if {$list} {
          puts [format "clock pin in a supply row: %s/%s at (%.3f, %.3f)" [[$iterm getInst] getName] [[$iterm getMTerm] getName] \
            [microns [$pin xMin]] [microns [$pin yMin]]]
        }
      }
    }
  }
  return $covered
}

# Supply metal of a vertical layer, straps and via pads, widened by half a
# wire and their spacing: {x1 x2 y1 y2} in database units
proc supply_column_spans {layer} {
  set block [ord::get_db_block]
  set half [expr {[$layer getWidth] / 2}]
  set spans {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        set shapes {}
        if {![$box isVia]} {
          if {[$box getTechLayer] eq $layer} {
            lappend shapes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
          }
        } elseif {[$box getBlockVia] ne "NULL"} {
          lassign [$box getViaXY] x y
          foreach via_box [[$box getBlockVia] getBoxes] {
            if {[$via_box getTechLayer] eq $layer} {
              lappend shapes [list [expr {$x + [$via_box xMin]}] [expr {$y + [$via_box yMin]}] [expr {$x + [$via_box xMax]}] [expr {$y + [$via_box yMax]}]]
            }
          }
        }
        foreach shape $shapes {
          lassign $shape x1 y1 x2 y2
          set keep [expr {$half + [$layer getSpacing [expr {min($x2 - $x1, $y2 - $y1)}]]}]
          lappend spans [list [expr {$x1 - $keep}] [expr {$x2 + $keep}] $y1 $y2]
        }
      }
    }
  }
  return $spans
}

# Whether a track of the vertical layer in [lo, hi) stays clear of every
# span that overlaps [from, to] along it
proc supply_column_has_track {lo hi from to} {
  lassign $::supply_column_tracks origin step count
  set first [expr {max(0, int(ceil(double($lo - $origin) / $step)))}]
  for {set index $first} {$index < $count} {incr index} {
    set track [expr {$origin + $index * $step}]
    if {$track >= $hi} {
      break
    }
    set bin [expr {$track / $::supply_column_bin}]
    set clear 1
    if {[dict exists $::supply_column_spans $bin]} {
      foreach span [dict get $::supply_column_spans $bin] {
        lassign $span x1 x2 y1 y2
        if {$track > $x1 && $track < $x2 && $y1 < $to && $y2 > $from} {
          set clear 0
          break
        }
      }
    }
    if {$clear} {
      return 1
    }
  }
  return 0
}

# Trunk guides on the top routing layer, where it runs vertically (the
# top's M7), whose column has no track clear of the supply straps and the
# pads of the supply via stacks along the guide move to the nearest clear
# column within 8, with their vias from the layer below and bridges on that
# layer across both columns at their ends. At the top the M6-M9 stacks of
# the supply pairs leave an M7 pad 0.516 um wide that fills a 0.57 um
# column, and three trunks dropped to M5 under the pairs there
# (runs/trunk_wire_7.rst). Where the vertical trunk layer is the lower one
# (the channel's M5), pin stacks come up through it, and it is left alone.
proc move_trunk_guides_off_supply_columns {low high} {
  set tech [ord::get_db_tech]
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set along [$tech findLayer $high]
  if {[$along getDirection] ne "VERTICAL"} {
    puts "trunk guides off supply columns: $high is not vertical, nothing to do"
    return 0
  }
  set below [$tech findLayer $low]
  set xs [[$block findTrackGrid $along] getGridX]
  set ::supply_column_tracks [list [lindex $xs 0] [expr {[lindex $xs 1] - [lindex $xs 0]}] [llength $xs]]
  set ::supply_column_bin [um 2]
  set ::supply_column_spans [dict create]
  foreach span [supply_column_spans $along] {
    for {set bin [expr {[lindex $span 0] / $::supply_column_bin}]} {$bin <= [lindex $span 1] / $::supply_column_bin} {incr bin} {
      dict lappend ::supply_column_spans $bin $span
    }
  }
  set moved 0
  set stuck 0
  set nets 0
  foreach net [trunk_nets] {
    set net_moved 0
    foreach guide [$net getGuides] {
      set via [$guide getViaLayer]
      if {$via eq "NULL" || $via eq ""} {
        set via [$guide getLayer]
      }
      set landing [expr {[$guide getLayer] eq $below && $via eq $along}]
      if {[$guide getLayer] ne $along && !$landing} {
        continue
      }
      set box [$guide getBox]
      lassign [list [$box yMin] [$box xMin] [$box yMax] [$box xMax]] from lo to hi
      if {[supply_column_has_track $lo $hi $from $to]} {
        continue
      }
      set width [expr {$hi - $lo}]
      set target {}
      for {set step 1} {$step <= 8 && $target eq {}} {incr step} {
        foreach offset [list [expr {-$step * $width}] [expr {$step * $width}]] {
          set new_lo [expr {$lo + $offset}]
          set new_hi [expr {$hi + $offset}]
          if {$new_lo >= [$die xMin] && $new_hi <= [$die xMax] && [supply_column_has_track $new_lo $new_hi $from $to]} {
            set target [list $new_lo $new_hi]
            break
          }
        }
      }
      if {$target eq {}} {
        incr stuck
        puts "trunk guide over supply metal without a clear column within 8: [$net getName] at x [format %.2f [microns $lo]] um"
        continue
      }
      lassign $target new_lo new_hi
      set layer [$guide getLayer]
      odb::dbGuide_destroy $guide
      odb::dbGuide_create $net $layer $via [odb::new_Rect $new_lo $from $new_hi $to] 0
      set span_lo [expr {min($lo, $new_lo)}]
      set span_hi [expr {max($hi, $new_hi)}]
      set ends [list [list $from [expr {min($to, $from + $width)}]] [list [expr {max($from, $to - $width)}] $to]]
      foreach end [lsort -unique $ends] {
        lassign $end e1 e2
        odb::dbGuide_create $net $below $along [odb::new_Rect $new_lo $e1 $new_hi $e2] 0
        odb::dbGuide_create $net $below $below [odb::new_Rect $span_lo $e1 $span_hi $e2] 0
      }
      incr moved
      set net_moved 1
    }
    incr nets $net_moved
  }
  puts "trunk guides moved off supply columns: $moved guides in $nets nets, $stuck without a clear column nearby"
  return $stuck
}
