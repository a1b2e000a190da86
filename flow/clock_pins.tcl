# Trunk buffers with their input pin clear of the reserved M7 stripes
# (levels with RESERVED_M7, sourced by flow/cts.tcl after the tree's last
# legalization). The legalizer takes clock buffers that the tree put over a
# partition to the first site column of the strip beside it; in the east
# strip that column (x 389.29) lies under a reserved M7 stripe (x 388.85 to
# 390.19), so the trunk between buffers stacked in it ran on M5 (17.4 um on
# clknet_3_7_1_clk_dsp_regs on a copy of the third make signoff, routed with
# the guide move of flow/bwl_top.route.tcl). Each cell whose input pin on a
# trunk net lies within a stripe, or within 0.1 um of it, moves along its row
# to the nearer side of the stripe where the pin clears it by 0.1 um, past
# any fixed cell, and stays fixed while the legalizer makes room for it. On
# that copy, 303 buffers moved, 4 pins ended under a stripe after
# legalization, and the routed top had 97.5 um of trunk wire below M6
# against 178.1 um with the guide move alone (runs/trunk_wire_2.rst).
proc reserved_stripes {} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set stripes {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] eq $::env(MAX_ROUTING_LAYER) && [$box yMin] == [$die yMin] && [$box yMax] == [$die yMax]} {
      lappend stripes [list [$box xMin] [$box xMax]]
    }
  }
  return $stripes
}

proc clock_pins_off_stripes {} {
  set block [ord::get_db_block]
  set stripes [reserved_stripes]
  if {![llength $stripes]} {
    error "clock pins: no reserved stripes"
  }
  set clear [um 0.1]
  set site [[lindex [$block getRows] 0] getSite]
  set site_width [$site getWidth]
  set core [$block getCoreArea]
  # Cells that the legalizer does not move, by row
  set fixed [dict create]
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {FIRM LOCKED FIXED COVER} && ![[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      dict lappend fixed [$box yMin] [list [$box xMin] [$box xMax]]
    }
  }
  set moved {}
  foreach net [trunk_nets] {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock]} {
        continue
      }
      set pin [$iterm getBBox]
      set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
      foreach stripe $stripes {
        lassign $stripe x1 x2
        if {$pin_x <= $x1 - $clear || $pin_x >= $x2 + $clear} {
          continue
        }
        set box [$inst getBBox]
        set left [expr {$x1 - $clear - $pin_x}]
        set right [expr {$x2 + $clear - $pin_x}]
        # Whole sites, away from the pin's side of the stripe
        set left [expr {-int(ceil(double(-$left) / $site_width)) * $site_width}]
        set right [expr {int(ceil(double($right) / $site_width)) * $site_width}]
        set dx [expr {-$left < $right ? $left : $right}]
        if {[$box xMin] + $dx < [$core xMin] || [$box xMin] + $dx < 0} {
          set dx $right
        }
        if {[$box xMax] + $dx > [$core xMax]} {
          set dx $left
        }
        # Further on where a fixed cell or a moved buffer stands
        set step [expr {$dx < 0 ? -$site_width : $site_width}]
        set width [expr {[$box xMax] - [$box xMin]}]
        set row [expr {[dict exists $fixed [$box yMin]] ? [dict get $fixed [$box yMin]] : {}}]
        for {set tries 0} {$tries < 40} {incr tries} {
          set nx1 [expr {[$box xMin] + $dx}]
          set nx2 [expr {$nx1 + $width}]
          set free 1
          foreach other $row {
            if {[lindex $other 0] < $nx2 && [lindex $other 1] > $nx1} {
              set free 0
              break
            }
          }
          if {$free} {
            break
          }
          incr dx $step
        }
        if {!$free} {
          puts "clock pins: no free place for [$inst getName]"
          break
        }
        dict lappend fixed [$box yMin] [list $nx1 $nx2]
        $inst setLocation $nx1 [$box yMin]
        $inst setPlacementStatus FIRM
        lappend moved $inst
        break
      }
    }
  }
  puts "clock buffers moved off the reserved stripes: [llength $moved]"
  return $moved
}

# Input pins on trunk nets whose centre still lies within a stripe; the
# input of a cell that abuts its one driver (a chain's inner net, joined on
# M1 and M2) needs no stack and is not counted
proc clock_pins_under_stripes {} {
  set stripes [reserved_stripes]
  set under 0
  foreach net [trunk_nets] {
    set iterms [$net getITerms]
    set driver NULL
    foreach iterm $iterms {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    foreach iterm $iterms {
      if {[$iterm isOutputSignal] || [[[$iterm getInst] getMaster] isBlock]} {
        continue
      }
      if {[llength $iterms] == 2 && $driver ne "NULL"} {
        set a [$driver getBBox]
        set b [[$iterm getInst] getBBox]
        if {[$a xMax] == [$b xMin] && [$a yMin] == [$b yMin]} {
          continue
        }
      }
      set pin [$iterm getBBox]
      set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
      foreach stripe $stripes {
        if {$x > [lindex $stripe 0] && $x < [lindex $stripe 1]} {
          incr under
        }
      }
    }
  }
  return $under
}

# Straight stacks down to trunk-fed pins, and chains of one-load buffers
# abutted (sourced by flow/cts.tcl after the tree's last legalization, at
# every level).
#
# What is left of the trunk wire below its layers after the guide lift and
# the stripe step is mostly jogs of 1.0 to 1.75 um on M2 to M4 beside the
# input pins of trunk-fed buffers, where the via stack from the trunk layer
# could not come straight down, and the inner nets of the top's padding
# chains, one to three BUFx12 ahead of a tree buffer on neighbouring rows
# (runs/trunk_wire_2.rst). Two placement steps answer them:
#  - a chain of buffers in which each drives only the next (the padding
#    chains, and any such pair the tree builder made) is placed in one row,
#    each cell abutting the next, so that each inner net joins an output pin
#    to an input pin 0.04 um away and has no wire of 1 um to route;
#  - the first input pin of each chain, and every other input pin on a trunk
#    net, is placed where no supply strap, reserved stripe or other fixed
#    metal of M3 up to the top routing layer lies over it, moving the cells
#    along their row or to a near row.
# The moved cells stay fixed while the legalizer makes room for them.

# Fixed metal of M3 and up: supply wires and routing obstructions, in bins
# of 2 um, each box {x1 y1 x2 y2 vertical}
proc stack_fixed_metal {} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set top_level [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
  set ::stack_bin [um 2]
  set ::stack_metal [dict create]
  set count 0
  set boxes {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {[$sbox isVia]} {
          continue
        }
        lappend boxes [list [$sbox getTechLayer] $sbox]
      }
    }
  }
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    lappend boxes [list [$box getTechLayer] $box]
  }
  foreach entry $boxes {
    lassign $entry layer box
    if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} {
      continue
    }
    set level [$layer getRoutingLevel]
    if {$level < 3 || $level > $top_level} {
      continue
    }
    set vertical [expr {[$layer getDirection] eq "VERTICAL"}]
    set item [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] $vertical]
    for {set bx [expr {[$box xMin] / $::stack_bin}]} {$bx <= [$box xMax] / $::stack_bin} {incr bx} {
      for {set by [expr {[$box yMin] / $::stack_bin}]} {$by <= [$box yMax] / $::stack_bin} {incr by} {
        dict lappend ::stack_metal "$bx,$by" $item
      }
    }
    incr count
  }
  return $count
}

# The input pin's main bar (its tallest M1 rectangle) relative to the cell's
# origin in orientation R0: {x1 y1 x2 y2}
proc stack_pin_bar {mterm} {
  set best {}
  set tallest -1
  foreach mpin [$mterm getMPins] {
    foreach geometry [$mpin getGeometry] {
      set height [expr {[$geometry yMax] - [$geometry yMin]}]
      if {$height > $tallest} {
        set tallest $height
        set best [list [$geometry xMin] [$geometry yMin] [$geometry xMax] [$geometry yMax]]
      }
    }
  }
  return $best
}

# The bar at a cell placed at x, y in an orientation
proc stack_bar_at {bar master x y orient} {
  lassign $bar x1 y1 x2 y2
  set width [$master getWidth]
  set height [$master getHeight]
  if {$orient in {MX R180}} {
    lassign [list [expr {$height - $y2}] [expr {$height - $y1}]] y1 y2
  }
  if {$orient in {MY R180}} {
    lassign [list [expr {$width - $x2}] [expr {$width - $x1}]] x1 x2
  }
  return [list [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]]
}

# A straight stack fits where the bar's centre line is clear of every
# vertical fixed shape, and some length of the bar is clear of every
# horizontal one, each by 0.15 um: room for a free track of M5 and of M6
# beside a strap (its spacing, half a wire and a pitch). With 0.05 um, on a
# trial of the channel, 22 of the 39 low pieces left lay at pins 0.05 um
# from an M5 strap; with 0.15 um they lay 0.16 um from it and their total
# did not fall (runs/trunk_wire_3.rst), so the margin is not what limits
# the channel. It is kept for the room it leaves.
proc stack_clear {bar} {
  lassign $bar x1 y1 x2 y2
  set margin [um 0.15]
  set xc [expr {($x1 + $x2) / 2}]
  set shapes {}
  for {set bx [expr {($xc - $margin) / $::stack_bin}]} {$bx <= ($xc + $margin) / $::stack_bin} {incr bx} {
    for {set by [expr {$y1 / $::stack_bin}]} {$by <= $y2 / $::stack_bin} {incr by} {
      if {[dict exists $::stack_metal "$bx,$by"]} {
        lappend shapes {*}[dict get $::stack_metal "$bx,$by"]
      }
    }
  }
  set free [list [list [expr {$y1 + [um 0.02]}] [expr {$y2 - [um 0.02]}]]]
  foreach shape [lsort -unique $shapes] {
    lassign $shape sx1 sy1 sx2 sy2 vertical
    if {$vertical} {
      if {$sx1 < $xc + $margin && $sx2 > $xc - $margin && $sy1 < $y2 && $sy2 > $y1} {
        return 0
      }
    } elseif {$sx1 < $xc + $margin && $sx2 > $xc - $margin} {
      set cut [expr {$sy1 - $margin}]
      set cut2 [expr {$sy2 + $margin}]
      set left {}
      foreach span $free {
        lassign $span a b
        if {$cut2 <= $a || $cut >= $b} {
          lappend left $span
          continue
        }
        if {$cut > $a} {
          lappend left [list $a $cut]
        }
        if {$cut2 < $b} {
          lappend left [list $cut2 $b]
        }
      }
      set free $left
    }
  }
  foreach span $free {
    if {[lindex $span 1] - [lindex $span 0] >= [um 0.04]} {
      return 1
    }
  }
  return 0
}

proc stack_distance {a b} {
  set p [$a getBBox]
  set q [$b getBBox]
  return [expr {abs([$p xMin] + [$p xMax] - [$q xMin] - [$q xMax]) / 2 + abs([$p yMin] + [$p yMax] - [$q yMin] - [$q yMax]) / 2}]
}

# Input pins on trunk nets, and chains of one-load buffers: a list of
# groups, each {cells lead_iterm}, the cells in chain order
proc stack_groups {} {
  set next [dict create]
  set fed [dict create]
  set has_previous [dict create]
  foreach net [trunk_nets] {
    set loads {}
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } elseif {![[[$iterm getInst] getMaster] isBlock]} {
        lappend loads $iterm
      }
    }
    # Only near pairs: a wire repeater of the tree stays where it is
    if {[llength $loads] == 1 && [llength [$net getITerms]] == 2 && $driver ne "NULL" \
        && [string match BUF* [[$driver getMaster] getName]] && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]
        && [stack_distance $driver [[lindex $loads 0] getInst]] <= [um 5]} {
      dict set next [$driver getName] [[lindex $loads 0] getInst]
      dict set has_previous [[[lindex $loads 0] getInst] getName] 1
    }
    foreach iterm $loads {
      dict set fed [[$iterm getInst] getName] $iterm
    }
  }
  set groups {}
  dict for {name iterm} $fed {
    if {[dict exists $has_previous $name]} {
      continue
    }
    set cells [list [$iterm getInst]]
    set cell [$iterm getInst]
    while {[dict exists $next [$cell getName]] && [llength $cells] < 8} {
      set cell [dict get $next [$cell getName]]
      lappend cells $cell
    }
    lappend groups [list $cells $iterm]
  }
  return $groups
}

proc clock_pins_stacks {} {
  set block [ord::get_db_block]
  puts "straight stacks: [stack_fixed_metal] fixed shapes of M3 and up"
  set site [[lindex [$block getRows] 0] getSite]
  set site_width [$site getWidth]
  set row_height [$site getHeight]
  # Row segments by y, with their orientation
  set rows [dict create]
  foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
  }
  # Cells that the legalizer does not move, by row (the stripe step's too)
  set fixed [dict create]
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {FIRM LOCKED FIXED COVER} && ![[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      dict lappend fixed [$box yMin] [list [$box xMin] [$box xMax] [$inst getName]]
    }
  }
  # Candidate offsets, nearest first: along the row, then up to six rows
  # off. A chain of four BUFx12 is 3.5 um long, and the reserved stripes and
  # the top's M5 straps leave 3.6 um between them every 5.12 um, so a chain
  # may have to go some way to find its place.
  set offsets {}
  for {set dy -6} {$dy <= 6} {incr dy} {
    for {set dx -48} {$dx <= 48} {incr dx} {
      lappend offsets [list $dx $dy [expr {abs($dx) * $site_width + abs($dy) * 2 * $row_height}]]
    }
  }
  set offsets [lsort -integer -index 2 $offsets]
  set moved {}
  set chains 0
  set chained 0
  set blocked 0
  set unplaced 0
  foreach group [stack_groups] {
    lassign $group cells lead
    set chain [expr {[llength $cells] > 1}]
    # Cells placed by hand (the clock ports' drivers) stay where they are
    if {[lsearch -regexp [lmap cell $cells {$cell getPlacementStatus}] {FIXED|LOCKED|COVER}] >= 0} {
      continue
    }
    # A chain that finds no place at all leaves its first cell where it
    # stands and tries again with the rest
    if {!$chain} {
      set box [[lindex $cells 0] getBBox]
      if {[stack_clear [stack_bar_at [stack_pin_bar [$lead getMTerm]] [[lindex $cells 0] getMaster] [$box xMin] [$box yMin] [[lindex $cells 0] getOrient]]]} {
        continue
      }
    }
    if {$chain} {
      incr chains
      incr chained [llength $cells]
    }
    set box [[lindex $cells 0] getBBox]
    if {![stack_clear [stack_bar_at [stack_pin_bar [$lead getMTerm]] [[lindex $cells 0] getMaster] [$box xMin] [$box yMin] [[lindex $cells 0] getOrient]]]} {
      incr blocked
    }
    while {1} {
    set first [lindex $cells 0]
    set last [lindex $cells end]
    set bar [stack_pin_bar [$lead getMTerm]]
    # The group's span: chains keep their last cell (the one that drives
    # the loads) where it stands, the others to its west
    set width 0
    foreach cell $cells {
      incr width [[$cell getMaster] getWidth]
    }
    set last_box [$last getBBox]
    set x0 [expr {[$last_box xMax] - $width}]
    set y0 [$last_box yMin]
    set placed 0
    # A chain without a place where its first pin is clear is still abutted
    foreach need_clear [expr {$chain ? {1 0} : {1}}] {
    if {$placed} {
      break
    }
    foreach offset $offsets {
      lassign $offset dx dy
      set x [expr {$x0 + $dx * $site_width}]
      set y [expr {$y0 + $dy * $row_height}]
      if {![dict exists $rows $y]} {
        continue
      }
      set orient {}
      foreach segment [dict get $rows $y] {
        lassign $segment rx1 rx2 row_orient
        if {$x >= $rx1 && $x + $width <= $rx2} {
          set orient $row_orient
        }
      }
      if {$orient eq ""} {
        continue
      }
      set free 1
      if {[dict exists $fixed $y]} {
        foreach other [dict get $fixed $y] {
          lassign $other ox1 ox2 oname
          if {$ox1 < $x + $width && $ox2 > $x && [lsearch -exact [lmap cell $cells {$cell getName}] $oname] < 0} {
            set free 0
            break
          }
        }
      }
      if {!$free} {
        continue
      }
      if {$need_clear && ![stack_clear [stack_bar_at $bar [$first getMaster] $x $y $orient]]} {
        continue
      }
      # Place the group west to east, in chain order
      set cx $x
      foreach cell $cells {
        # a cell that the stripe step moved is FIRM, which odb does not move
        $cell setPlacementStatus PLACED
        $cell setOrient $orient
        $cell setLocation $cx $y
        $cell setPlacementStatus FIRM
        dict lappend fixed $y [list $cx [expr {$cx + [[$cell getMaster] getWidth]}] [$cell getName]]
        lappend moved $cell
        incr cx [[$cell getMaster] getWidth]
      }
      set placed 1
      break
    }
    }
    if {$placed || [llength $cells] <= 2} {
      break
    }
    puts "straight stacks: no place for [join [lmap cell $cells {$cell getName}] { }], tried without the first"
    set cells [lrange $cells 1 end]
    set lead [[lindex $cells 0] findITerm A]
    set chain 1
    }
    if {!$placed} {
      incr unplaced
      puts "straight stacks: no place for [join [lmap cell $cells {$cell getName}] { }]"
    }
  }
  puts "straight stacks: $chains chains of $chained buffers abutted, $blocked pins cleared of fixed metal, $unplaced groups without a place"
  return $moved
}

# Trunk-fed input pins with fixed metal over them, and chains not abutted:
# the query before routing
proc clock_pins_without_stack {{list 0}} {
  stack_fixed_metal
  set without 0
  set apart 0
  foreach group [stack_groups] {
    lassign $group cells lead
    set first [lindex $cells 0]
    set box [$first getBBox]
    # A load that abuts its one driver (a clock gate's root buffer) is
    # joined on M1 and M2 and needs no stack
    set iterms [[$lead getNet] getITerms]
    set outputs [lmap iterm $iterms {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}]
    if {[llength $iterms] == 2 && [llength $outputs] == 1} {
      set driver_box [[[lindex $outputs 0] getInst] getBBox]
      if {[$driver_box xMax] == [$box xMin] && [$driver_box yMin] == [$box yMin]} {
        continue
      }
    }
    if {![stack_clear [stack_bar_at [stack_pin_bar [$lead getMTerm]] [$first getMaster] [$box xMin] [$box yMin] [$first getOrient]]]} {
      incr without
      if {$list} {
        puts [format "no straight stack: %s at (%.3f, %.3f)" [$first getName] [microns [$box xMin]] [microns [$box yMin]]]
      }
    }
    for {set i 1} {$i < [llength $cells]} {incr i} {
      set a [[lindex $cells [expr {$i - 1}]] getBBox]
      set b [[lindex $cells $i] getBBox]
      if {[$a xMax] != [$b xMin] || [$a yMin] != [$b yMin]} {
        incr apart
        if {$list} {
          puts "chain not abutted: [[lindex $cells [expr {$i - 1}]] getName] [[lindex $cells $i] getName]"
        }
      }
    }
  }
  return [list $without $apart]
}
