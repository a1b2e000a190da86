# Holds a placed level to its floorplan and scan targets; exits 1 on any miss
set design $::env(DESIGN)
set out $::env(OUT)
set placed_db [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$out/3_4_placed.odb"}]
set failures 0

proc result {ok name detail} {
  if {$ok} {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr ::failures
  }
}

proc env_list {name} {
  if {[info exists ::env($name)]} {
    return $::env($name)
  }
  return {}
}

proc microns {block value} {
  return [expr {double($value) / [$block getDbUnitsPerMicron]}]
}

proc overlaps {a b} {
  return [expr {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]}]
}

# Cells with signal pins, taps and macros over the core, as sign-off counts them
proc utilization {block} {
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set type [$master getType]
    set counted [expr {[string match BLOCK* $type] || $type eq "CORE_WELLTAP"}]
    if {!$counted && [string match CORE* $type]} {
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
          set counted 1
          break
        }
      }
    }
    if {$counted} {
      set box [$inst getBBox]
      set area [expr {$area + [microns $block [$box getDX]] * [microns $block [$box getDY]]}]
    }
  }
  set core [$block getCoreArea]
  return [expr {100.0 * $area / ([microns $block [$core dx]] * [microns $block [$core dy]])}]
}

# Utilization at the start of placement, from the power-grid database
set start_db [odb::dbDatabase_create]
odb::read_db $start_db $out/2_3_pdn.odb
set start [utilization [[$start_db getChip] getBlock]]
set target [env_list TARGET_UTILIZATION]
if {[llength $target]} {
  result [expr {abs($start - $target) <= 1.0}] utilization [format "%.2f%% at the start of placement, target %s%% within 1" $start $target]
} else {
  puts [format "CHECK utilization: %.2f%% at the start of placement, no target at this level" $start]
}

read_db $placed_db
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set die [$block getDieArea]
set core [$block getCoreArea]
puts [format "CHECK %s: die %.3f x %.3f um, core %.3f x %.3f um, placed utilization %.2f%%" $design \
  [microns $block [$die dx]] [microns $block [$die dy]] [microns $block [$core dx]] [microns $block [$core dy]] [utilization $block]]

# Outline: the die's aspect ratio within one site of the height
set site_width [microns $block [[[lindex [$block getRows] 0] getSite] getWidth]]
if {[llength [env_list ASPECT_RATIO]]} {
  set die_width [microns $block [$die dx]]
  set die_height [microns $block [$die dy]]
  set miss [expr {$die_width / $::env(ASPECT_RATIO) - $die_height}]
  result [expr {abs($miss) <= $site_width + 1e-6}] aspect \
    [format "%.3f x %.3f um, width / height %.5f, height %.3f um from width / %s, one site %.3f" \
      $die_width $die_height [expr {$die_width / $die_height}] $miss $::env(ASPECT_RATIO) $site_width]
}

# Channels between partitions, from their placed outlines
if {[llength [env_list CHANNEL_MAX]] && [llength [env_list BLOCKS]]} {
  set edges {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in [env_list BLOCKS]} {
      lappend edges [list [microns $block [[$inst getBBox] yMin]] [microns $block [[$inst getBBox] yMax]]]
    }
  }
  set edges [lsort -real -index 0 $edges]
  set channels {}
  for {set index 1} {$index < [llength $edges]} {incr index} {
    lappend channels [format %.3f [expr {[lindex $edges $index 0] - [lindex $edges $index-1 1]}]]
  }
  set widest [expr {[llength $channels] ? [tcl::mathfunc::max {*}$channels] : 0}]
  result [expr {[llength $channels] > 0 && $widest <= $::env(CHANNEL_MAX) + 1e-6}] channels \
    "[llength $channels] channels of {$channels} um, at most $::env(CHANNEL_MAX)"
}

# Routing layers: the flow's settings against the locked limits
set limits [open signoff/$design.limits.toml]
set text [read $limits]
close $limits
regexp {\ntop_layer\s*=\s*"(\w+)"} $text -> limit_top
regexp {\ntop_supply_layer\s*=\s*"(\w+)"} $text -> limit_supply
result [expr {$::env(MAX_ROUTING_LAYER) eq $limit_top}] routing_layer "flow routes to $::env(MAX_ROUTING_LAYER), limit $limit_top"
set top_level [[$tech findLayer $limit_top] getRoutingLevel]
set supply_level [[$tech findLayer $limit_supply] getRoutingLevel]

# Supply wires stay at or below the supply limit
set high {}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {![$box isVia] && [$layer getRoutingLevel] > $supply_level} {
        lappend high [$layer getName]
      }
    }
  }
}
result [expr {[llength $high] == 0}] supply_layers "no supply wire above $limit_supply ([llength [lsort -unique $high]] layers above)"

# Reserved M7: even stripes of routing blockage over at least a quarter of
# the M7 tracks across the die, no M7 straps, and no via landing on M7 inside
# a stripe. A track is reserved when its centre line lies in a stripe.
if {[llength [env_list RESERVED_M7]]} {
  set stripes {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] eq "M7" && [$box yMin] == [$die yMin] && [$box yMax] == [$die yMax]} {
      lappend stripes $box
    }
  }
  set tracks [[$block findTrackGrid [[ord::get_db_tech] findLayer M7]] getGridX]
  set reserved 0
  foreach x $tracks {
    foreach box $stripes {
      if {$x >= [$box xMin] && $x <= [$box xMax]} {
        incr reserved
        break
      }
    }
  }
  set share [expr {100.0 * $reserved / [llength $tracks]}]
  set starts [lsort -integer [lmap box $stripes {$box xMin}]]
  set widths [lsort -unique [lmap box $stripes {$box getDX}]]
  set periods {}
  for {set i 1} {$i < [llength $starts]} {incr i} {
    lappend periods [expr {[lindex $starts $i] - [lindex $starts [expr {$i - 1}]]}]
  }
  set periods [lsort -unique $periods]
  set even [expr {[llength $widths] <= 2 && [llength $periods] == 1}]
  set straps 0
  set landings 0
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia]} {
          if {[[$box getTechLayer] getName] eq "M7"} {
            incr straps
          }
          continue
        }
        set via [$box getBlockVia]
        if {$via eq "NULL"} {
          set via [$box getTechVia]
        }
        if {"M7" ni [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]} {
          continue
        }
        foreach stripe $stripes {
          if {[overlaps $box $stripe]} {
            incr landings
            break
          }
        }
      }
    }
  }
  result [expr {$share >= 25.0 && $even && $straps == 0 && $landings == 0}] reserved_m7 \
    [format "%d stripes hold %d of %d M7 tracks (%.2f%%), widths {%s} and periods {%s} dbu, %d M7 straps, %d via landings in the stripes" \
      [llength $stripes] $reserved [llength $tracks] $share $widths $periods $straps $landings]
}

# Pins: sides, layers, the clock at the middle of the south edge
set sides [list west [env_list PINS_WEST] east [env_list PINS_EAST] south [env_list PINS_SOUTH] north [env_list PINS_NORTH]]
set wrong {}
set counted 0
set supply_pins {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend supply_pins [[$box getTechLayer] getName]
      }
    }
    continue
  }
  set side {}
  foreach {edge patterns} $sides {
    foreach pattern $patterns {
      if {$side eq "" && [string match $pattern $name]} {
        set side $edge
      }
    }
  }
  set boxes {}
  foreach bpin [$bterm getBPins] {
    lappend boxes {*}[$bpin getBoxes]
  }
  if {$side eq "" || ![llength $boxes]} {
    lappend wrong "$name (no side or no pin)"
    continue
  }
  set box [lindex $boxes 0]
  set layer [$box getTechLayer]
  set on [dict create west [expr {[$box xMin] == [$die xMin]}] east [expr {[$box xMax] == [$die xMax]}] \
    south [expr {[$box yMin] == [$die yMin]}] north [expr {[$box yMax] == [$die yMax]}]]
  if {![dict get $on $side] || [$layer getRoutingLevel] > $top_level} {
    lappend wrong "$name ([$layer getName] at [microns $block [$box xMin]] [microns $block [$box yMin]], wants $side)"
  }
  incr counted
}
result [expr {[llength $wrong] == 0}] pin_sides "$counted signal pins; wrong: [lrange $wrong 0 4]"
set supply_pins [lsort -unique $supply_pins]
result [expr {$supply_pins eq $::env(SUPPLY_PIN_LAYER)}] supply_pins "supply pins on [join $supply_pins ,], wanted $::env(SUPPLY_PIN_LAYER)"

if {[llength [env_list CLOCK_PIN]]} {
  set clock_box [lindex [[lindex [[$block findBTerm $::env(CLOCK_PIN)] getBPins] 0] getBoxes] 0]
  set offset [expr {[microns $block [expr {([$clock_box xMin] + [$clock_box xMax]) / 2 - ([$die xMin] + [$die xMax]) / 2}]]}]
  result [expr {abs($offset) <= 1.0 && [$clock_box yMin] == [$die yMin]}] clock_pin \
    [format "%s on the south edge, %.2f um from the middle" $::env(CLOCK_PIN) $offset]
}

# Macros: orientation, inside the core, pins facing the cells they connect to
set faults {}
set macros 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![string match BLOCK* [$master getType]] || [$master getName] in [env_list BLOCKS]} {
    continue
  }
  incr macros
  set box [$inst getBBox]
  set orient [$inst getOrient]
  if {$orient ni {R0 MY}} {
    lappend faults "[$inst getName] is $orient"
  }
  if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] || [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
    lappend faults "[$inst getName] leaves the core"
  }
  set sum 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    foreach other [$net getITerms] {
      set cell [$other getInst]
      if {$cell ne $inst && [string match CORE* [[$cell getMaster] getType]]} {
        set cell_box [$cell getBBox]
        set sum [expr {$sum + ([$cell_box xMin] + [$cell_box xMax]) / 2.0}]
        incr count
      }
    }
  }
  # Facing away means the cells it talks to lie, on average, behind its back
  if {$count} {
    set logic_x [expr {$sum / $count}]
    if {($orient eq "R0" && $logic_x > [$box xMax]) || ($orient eq "MY" && $logic_x < [$box xMin])} {
      lappend faults "[$inst getName] ($orient) faces away from its logic at x [format %.1f [microns $block $logic_x]]"
    }
  }
}
result [expr {[llength $faults] == 0}] macros "$macros macros; faults: [lrange $faults 0 4]"

# Partitions: one column, unrotated, copy 0 at the south
foreach block_name [env_list BLOCKS] {
  set column {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $block_name} {
      lappend column [list [$inst getName] [[$inst getBBox] xMin] [[$inst getBBox] yMin] [$inst getOrient]]
    }
  }
  set by_height [lmap item [lsort -integer -index 2 $column] {lindex $item 0}]
  set ok [expr {[llength $column] > 0 && $by_height eq [lsort -dictionary $by_height]
    && [llength [lsort -unique [lmap item $column {lindex $item 1}]]] == 1
    && [lsort -unique [lmap item $column {lindex $item 3}]] eq "R0"}]
  result $ok partitions "[llength $column] copies of $block_name from the south: $by_height"
}

# Keep-out: empty, with a placement blockage and routing blockages on every signal layer below it
if {[llength [env_list KEEPOUT]]} {
  lassign $::env(KEEPOUT) x1 y1 x2 y2
  set dbu [$block getDbUnitsPerMicron]
  set keepout [odb::Rect]
  $keepout init [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]
  set inside {}
  foreach inst [$block getInsts] {
    if {[overlaps [$inst getBBox] $keepout]} {
      lappend inside [$inst getName]
    }
  }
  set blocked 0
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$box xMin] <= [$keepout xMin] && [$box yMin] <= [$keepout yMin] && [$box xMax] >= [$keepout xMax] && [$box yMax] >= [$keepout yMax]} {
      set blocked 1
    }
  }
  set layers {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box xMin] <= [$keepout xMin] && [$box yMin] <= [$keepout yMin] && [$box xMax] >= [$keepout xMax] && [$box yMax] >= [$keepout yMax]} {
      lappend layers [[$box getTechLayer] getName]
    }
  }
  set missing {}
  for {set level 1} {$level <= $top_level} {incr level} {
    set name [[$tech findRoutingLayer $level] getName]
    if {$name ni $layers} {
      lappend missing $name
    }
  }
  set wires 0
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[overlaps $box $keepout] && ([$box isVia] || [[$box getTechLayer] getRoutingLevel] <= $top_level)} {
          if {[$box isVia]} {
            set via [$box getBlockVia]
            if {$via eq "NULL"} {
              set via [$box getTechVia]
            }
            if {[[$via getBottomLayer] getRoutingLevel] > $top_level} {
              continue
            }
          }
          incr wires
        }
      }
    }
  }
  result [expr {![llength $inside] && $blocked && ![llength $missing] && !$wires}] keepout \
    "[llength $inside] instances and $wires supply shapes below M8 inside, placement blockage [expr {$blocked ? "present" : "missing"}], routing blockages missing on {$missing}"
}

# Scan: chains from scan_in to scan_out through buffers, one clock each
proc loads_through_buffers {net} {
  set found {}
  set queue [list $net]
  set seen {}
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {$net in $seen} {
      continue
    }
    lappend seen $net
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend found $bterm
      }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set cell [$iterm getInst]
      set master [[$cell getMaster] getName]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend found $iterm
      } elseif {[string match BUF* $master]} {
        lappend queue [[$cell findITerm Y] getNet]
      }
    }
  }
  return $found
}

proc clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set next NULL
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        foreach input {CLK A} {
          if {[[$pin getInst] findITerm $input] ne "NULL"} {
            set next [[$pin getInst] findITerm $input]
            break
          }
        }
      }
    }
    if {$next eq "NULL"} {
      return {}
    }
    set net [$next getNet]
  }
  return {}
}

set plain {}
set scan_flops 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^DFF[HL]QNx} $master]} {
    lappend plain [$inst getName]
  } elseif {[string match SDF* $master]} {
    incr scan_flops
  }
}
result [expr {![llength $plain]}] scan_swap "$scan_flops scan flops, [llength $plain] plain flops left [lrange $plain 0 2]"

set on_chains 0
set expected 0
set not_last [env_list SCAN_NOT_LAST]
foreach entry [split $::env(SCAN_CHAINS)] {
  lassign [split $entry :] clock numbers
  foreach chain [split $numbers ,] {
    incr expected
    set bterm [$block findBTerm scan_in\[$chain\]]
    set length 0
    set clocks {}
    set last {}
    set ended 0
    set problem {}
    set net [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
    while {$net ne "NULL" && $length < 100000} {
      set loads [loads_through_buffers $net]
      set flop_pins [lsearch -all -inline -not -glob [lmap load $loads {expr {[string match *dbITerm* $load] ? $load : "port"}}] port]
      if {[lsearch -exact [lmap load $loads {expr {[string match *dbBTerm* $load] ? [$load getName] : ""}}] "scan_out\[$chain\]"] >= 0} {
        set ended 1
      }
      if {[llength $flop_pins] != 1} {
        if {[llength $flop_pins] > 1} {
          set problem "forks after $length flops"
        }
        break
      }
      set flop [[lindex $flop_pins 0] getInst]
      lappend clocks [clock_root [$flop findITerm CLK]]
      set last [$flop getName]
      incr length
      set net [[$flop findITerm QN] getNet]
    }
    set clocks [lsort -unique $clocks]
    incr on_chains $length
    set ok [expr {$ended && $problem eq "" && $clocks eq [list $clock] && $length > 0}]
    if {[llength $not_last] && [regexp $not_last $last]} {
      set ok 0
      set problem "ends on a synchronizer's first stage"
    }
    result $ok scan_chain_$chain "$length flops on {$clocks}, ends at scan_out\[$chain\]: [expr {$ended ? "yes" : "no"}] $problem"
  }
}
result [expr {$on_chains == $scan_flops}] scan_chains "$expected chains hold $on_chains of $scan_flops scan flops"

if {$failures} {
  puts "CHECK $design: $failures failed"
  exit 1
}
puts "CHECK $design: all passed"
