# Usage: ODB=routed.odb [PLACED=1] openroad -exit scripts/rule_report.tcl   (PLACED=1: placement rules only)
read_db $::env(ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set top [expr {[$block getName] eq "bwl_top"}]
set placed_only [expr {[info exists ::env(PLACED)] && $::env(PLACED)}]
set rows {}
set failed 0

proc microns {value} {
  return [expr {double($value) / $::dbu}]
}

proc overlaps {box x1 y1 x2 y2} {
  return [expr {[$box xMin] < $x2 && [$box xMax] > $x1 && [$box yMin] < $y2 && [$box yMax] > $y1}]
}

proc row {rule figure limit ok} {
  lappend ::rows [list $rule $figure $limit [expr {$ok ? "pass" : "FAIL"}]]
  if {!$ok} {
    incr ::failed
  }
}

proc signal_pins {master} {
  set count 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      incr count
    }
  }
  return $count
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# Every shape of a routed signal net: {layers box is_via}, a via with both its layers
proc wire_shapes {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set shapes {}
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        lappend shapes [list [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]] [$shape getBox] 1]
      } else {
        lappend shapes [list [[$shape getTechLayer] getName] [$shape getBox] 0]
      }
    }
  }
  return $shapes
}

# Standard cells with signal pins, and the SLVT share among them
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match CORE* [$master getType]] && [signal_pins $master]} {
    incr cells
    if {[string match *_SL [$master getName]]} {
      incr slvt
    }
  }
}
if {$cells == 0} {
  puts "FAIL: no standard cells in $::env(ODB)"
  exit 1
}
set share [expr {100.0 * $slvt / $cells}]
row "SLVT share of $cells cells (%)" [format %.1f $share] 32 [expr {$share <= 32.0}]

# Padding: a free site beside every cell with five or more signal pins.
# Cells without signal pins (taps, fill, decap) may abut.
set by_row [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match CORE* [$master getType]] && [signal_pins $master]} {
    set box [$inst getBBox]
    dict lappend by_row [$box yMin] [list [$box xMin] [$box xMax] [expr {[signal_pins $master] >= 5}] [$inst getName]]
  }
}
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set padding 0
set examples {}
dict for {y cells_in_row} $by_row {
  set previous {}
  foreach cell [lsort -integer -index 0 $cells_in_row] {
    if {$previous ne {}} {
      lassign $previous -> left_x2 left_wide left_name
      lassign $cell right_x1 -> right_wide right_name
      if {($left_wide || $right_wide) && $right_x1 - $left_x2 < $site_width} {
        incr padding
        if {[llength $examples] < 3} {
          lappend examples "$left_name|$right_name"
        }
      }
    }
    set previous $cell
  }
}
row "padding misses" $padding 0 [expr {$padding == 0}]
if {$padding} {
  puts "padding misses, e.g. $examples"
}

# Rules on the routing
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    incr routed
  }
}
if {$routed == 0 && !$placed_only} {
  puts "FAIL: no signal routing in $::env(ODB) (PLACED=1 for the placement rules)"
  exit 1
}

if {!$placed_only} {
  # Clock trunk: nets that drive only buffers, inverters, clock gates and the
  # clock pins of hardened blocks. Pieces under a micron are pin access and via
  # landings, not trunk wire.
  set allowed [expr {$top ? {M6 M7} : {M5 M6}}]
  set clock_nets {}
  set queue {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] eq "INPUT" && [string match clk* [$bterm getName]] && [$bterm getNet] ne "NULL"} {
      lappend queue [$bterm getNet]
    }
  }
  if {![llength $queue]} {
    puts "FAIL: no clock port"
    exit 1
  }
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set trunk 1
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[regexp {^(BUF|INV|HB|ICG)} [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] in {A CLK}} {
        if {[output_net $inst] ne "NULL"} {
          lappend queue [output_net $inst]
        }
      } elseif {![[$inst getMaster] isBlock] || ![string match clk* [[$iterm getMTerm] getName]]} {
        set trunk 0
      }
    }
    if {$trunk} {
      lappend clock_nets $net
    }
  }
  set low 0.0
  set low_layers {}
  set low_nets {}
  # A low piece that reaches a pin of its net is counted as pin access, any
  # other as wire between cells
  set low_kinds [dict create "pin access" 0.0 "between cells" 0.0]
  # Pieces under a micron are left out of the figure; their count and length
  # are printed so that a reader sees what was left out
  set short_count 0
  set short_length 0.0
  foreach net $clock_nets {
    set net_low 0.0
    set pins {}
    foreach iterm [$net getITerms] {
      foreach geometry [$iterm getGeometries] {
        lappend pins [lindex $geometry 1]
      }
    }
    foreach shape [wire_shapes $net] {
      lassign $shape layer box is_via
      set length [microns [expr {max([$box dx], [$box dy])}]]
      if {!$is_via && $layer ni $allowed && $length < 1.0} {
        incr short_count
        set short_length [expr {$short_length + $length}]
      }
      if {!$is_via && $layer ni $allowed && $length >= 1.0} {
        set net_low [expr {$net_low + $length}]
        dict incr low_layers $layer
        set kind "between cells"
        foreach pin $pins {
          if {[$pin xMin] <= [$box xMax] && [$pin xMax] >= [$box xMin] && [$pin yMin] <= [$box yMax] && [$pin yMax] >= [$box yMin]} {
            set kind "pin access"
            break
          }
        }
        dict set low_kinds $kind [expr {[dict get $low_kinds $kind] + $length}]
      }
    }
    if {$net_low > 0} {
      lappend low_nets [list [$net getName] [format %.1f $net_low]]
    }
    set low [expr {$low + $net_low}]
  }
  row "clock trunk wire below [join $allowed /] (um), [llength $clock_nets] nets" [format %.1f $low] 0 [expr {$low == 0.0}]
  puts [format "trunk pieces under 1 um below %s, left out as pin access and via landings: %d pieces, %.1f um" \
    [join $allowed /] $short_count $short_length]
  if {$low > 0} {
    puts "trunk pieces by layer: $low_layers"
    puts [format "trunk pieces by kind: pin access %.1f um, between cells %.1f um" \
      [dict get $low_kinds "pin access"] [dict get $low_kinds "between cells"]]
    puts "[llength $low_nets] trunk nets, longest: [lrange [lsort -real -decreasing -index 1 $low_nets] 0 4]"
  }

  # Reserved M7 stripes and the north-east keep-out, at the top only
  if {$top} {
    set die [$block getDieArea]
    set stripes {}
    foreach obstruction [$block getObstructions] {
      set box [$obstruction getBBox]
      if {[[$box getTechLayer] getName] eq "M7" && [$box yMin] == [$die yMin] && [$box yMax] == [$die yMax]} {
        lappend stripes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    if {![llength $stripes]} {
      puts "FAIL: no reserved M7 stripes in the database"
      exit 1
    }
    # Reserved share in tracks: a track is reserved when its centre line lies in a stripe
    set tracks [[$block findTrackGrid [[ord::get_db_tech] findLayer M7]] getGridX]
    set reserved 0
    foreach x $tracks {
      foreach stripe $stripes {
        if {$x >= [lindex $stripe 0] && $x <= [lindex $stripe 2]} {
          incr reserved
          break
        }
      }
    }
    set share [expr {100.0 * $reserved / [llength $tracks]}]
    row "reserved M7 tracks (%), $reserved of [llength $tracks] in [llength $stripes] stripes" [format %.2f $share] ">= 25" [expr {$share >= 25.0}]
    set keepout [list [expr {[$die xMax] - 25 * $dbu}] [expr {[$die yMax] - 25 * $dbu}] [$die xMax] [$die yMax]]
    set in_stripes 0
    set in_keepout 0
    foreach net [$block getNets] {
      if {[$net getSigType] in {POWER GROUND}} {
        continue
      }
      foreach shape [wire_shapes $net] {
        lassign $shape layers box
        if {[overlaps $box {*}$keepout]} {
          incr in_keepout
        }
        if {"M7" in $layers} {
          foreach stripe $stripes {
            if {[overlaps $box {*}$stripe]} {
              incr in_stripes
            }
          }
        }
      }
    }
    row "signal shapes on reserved M7 ([llength $stripes] stripes)" $in_stripes 0 [expr {$in_stripes == 0}]
    row "signal shapes in the north-east keep-out" $in_keepout 0 [expr {$in_keepout == 0}]
  }
}

puts [format "%-52s %10s %6s  %s" rule figure limit result]
foreach entry $rows {
  puts [format "%-52s %10s %6s  %s" {*}$entry]
}
if {$failed} {
  puts "FAIL: $failed rules missed"
  exit 1
}
puts [expr {$placed_only ? "PASS: placement rules (routing rules not run)" : "PASS: rule report"}]
