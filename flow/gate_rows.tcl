# Clock gates by row (sourced by flow/cts.tcl at every level)
#
# The octave decimator's eight window gates gate interleaved registers, and
# placement put them and their root buffers together at x 74.5 to 80.6 um
# beside the channel's M6 supply pair at y 22.5 to 23.2 um, so their trunks
# left one spot in one row and crossed there on M4 (runs/trunk_wire_6.rst).
# Before the tree is built, each gate that feeds a tree moves to the centre
# of the registers that it gates, in a cell row of its own: clear of the
# supply wires of the horizontal trunk layer, and 1.2 um (two global-route
# cells) from any other gate
# whose registers overlap its own in x. Larger trees choose first.

# Supply wires of one layer, as {y1 y2 x1 x2}
proc supply_rows {layer} {
  set rows {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [$box getTechLayer] eq $layer} {
          lappend rows [list [$box yMin] [$box yMax] [$box xMin] [$box xMax]]
        }
      }
    }
  }
  return $rows
}

proc gate_registers {gate} {
  set net [[$gate findITerm GCLK] getNet]
  if {$net eq "NULL"} {
    return {}
  }
  set registers {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal] && ![[[$iterm getInst] getMaster] isBlock]} {
      lappend registers [$iterm getInst]
    }
  }
  return $registers
}

proc place_gates_by_rows {horizontal_layer min_registers} {
  set block [ord::get_db_block]
  set supply [supply_rows $horizontal_layer]
  set clearance [um 0.6]
  set spacing [um 1.2]
  set site [[lindex [$block getRows] 0] getSite]
  set site_width [$site getWidth]

  # Gates, largest tree first
  set gates {}
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]] || [$inst getPlacementStatus] in {FIXED LOCKED}} {
      continue
    }
    set registers [gate_registers $inst]
    if {[llength $registers] < $min_registers} {
      continue
    }
    set xs {}
    set ys {}
    foreach register $registers {
      set box [$register getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
      lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    set count [llength $registers]
    lappend gates [list $inst $count \
      [expr {round([::tcl::mathop::+ {*}$xs] / double($count))}] [expr {round([::tcl::mathop::+ {*}$ys] / double($count))}] \
      [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs]]
  }
  set gates [lsort -integer -decreasing -index 1 $gates]

  # Rows clear of the supply wires over the gate
  set placed {}
  set moved 0
  foreach gate $gates {
    lassign $gate inst count x y span1 span2
    set width [[$inst getMaster] getWidth]
    set candidates {}
    foreach row [$block getRows] {
      set box [$row getBBox]
      set x1 [expr {$x - $width / 2}]
      set x1 [expr {[$box xMin] + (($x1 - [$box xMin]) / $site_width) * $site_width}]
      if {$x1 < [$box xMin] || $x1 + $width > [$box xMax]} {
        continue
      }
      set y1 [$box yMin]
      set y2 [$box yMax]
      set clear 1
      foreach wire $supply {
        lassign $wire sy1 sy2 sx1 sx2
        if {$sx1 < $x1 + $width && $sx2 > $x1 && $sy1 < $y2 + $clearance && $sy2 > $y1 - $clearance} {
          set clear 0
          break
        }
      }
      if {!$clear} {
        continue
      }
      foreach other $placed {
        lassign $other oy o1 o2
        if {abs($oy - $y1) < $spacing && $o1 < $span2 && $o2 > $span1} {
          set clear 0
          break
        }
      }
      if {$clear} {
        lappend candidates [list [expr {abs(($y1 + $y2) / 2 - $y)}] $x1 $y1 [$row getOrient]]
      }
    }
    if {![llength $candidates]} {
      puts "clock gates by row: no row for [$inst getName]"
      continue
    }
    lassign [lindex [lsort -integer -index 0 $candidates] 0] distance x1 y1 orient
    $inst setOrient $orient
    $inst setLocation $x1 $y1
    $inst setPlacementStatus FIRM
    lappend placed [list $y1 $span1 $span2]
    incr moved
    puts [format "clock gate %s: %d registers, at (%.3f, %.3f)" [$inst getName] $count [microns $x1] [microns $y1]]
  }
  puts "clock gates placed by row: $moved of [llength $gates]"
  return [lmap gate $gates {lindex $gate 0}]
}

# After the tree: each gate's root buffer abuts it on the east, and both
# stay where they are through the clock-pin steps
proc abut_gate_roots {gates} {
  set abutted {}
  foreach gate $gates {
    set net [[$gate findITerm GCLK] getNet]
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? [continue] : [$iterm getInst]}}]
    if {[llength $loads] != 1 || ![string match BUF* [[[lindex $loads 0] getMaster] getName]]} {
      continue
    }
    set root [lindex $loads 0]
    set box [$gate getBBox]
    $root setOrient [$gate getOrient]
    $root setLocation [$box xMax] [$box yMin]
    $gate setPlacementStatus LOCKED
    $root setPlacementStatus LOCKED
    lappend abutted $gate $root
  }
  puts "clock gate roots abutted: [expr {[llength $abutted] / 2}]"
  return $abutted
}
