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

# Input pins on trunk nets whose centre still lies within a stripe
proc clock_pins_under_stripes {} {
  set stripes [reserved_stripes]
  set under 0
  foreach net [trunk_nets] {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] || [[[$iterm getInst] getMaster] isBlock]} {
        continue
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
