# LEF abstract of the finished level for chip integration
source $::env(FLOW_DIR)/load.tcl
set design $::env(DESIGN)
set lef $::env(HANDOFF)/$design.lef
file mkdir $::env(HANDOFF)

read_db $::env(OUT)/6_final.odb

# Partition: a full OBS on its top layer M6 leaves the global router no M7
# capacity over the partition, so the top could not cross it on M7. The top
# blocks M6 over each partition itself, so the abstract drops that layer.
if {$design eq "bwl_channel"} {
  write_abstract_lef -bloat_occupied_layers $lef
  strip_obstruction $lef $::env(MAX_ROUTING_LAYER)
  puts "handoff: wrote $lef"
  exit
}

# Top level: written from the database, so that the obstructions leave the
# reserved M7 stripes and the keep-out open to the chip
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set die [$block getDieArea]
set supply_layer [$tech findLayer $::env(SUPPLY_PIN_LAYER)]
set signal_top [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]

proc box_list {box} {
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc lef_number {value} {
  return [regsub {\.?0+$} [format %.6f [microns $value]] {}]
}

# Coordinates count from the die's lower-left corner
proc rect {box} {
  lassign $box x1 y1 x2 y2
  set x0 [$::die xMin]
  set y0 [$::die yMin]
  return "RECT [lef_number [expr {$x1 - $x0}]] [lef_number [expr {$y1 - $y0}]] [lef_number [expr {$x2 - $x0}]] [lef_number [expr {$y2 - $y0}]] ;"
}

# Boxes less a hole, as at most four boxes each
proc subtract {boxes hole} {
  lassign $hole hx1 hy1 hx2 hy2
  set kept {}
  foreach box $boxes {
    lassign $box x1 y1 x2 y2
    if {$hx1 >= $x2 || $hx2 <= $x1 || $hy1 >= $y2 || $hy2 <= $y1} {
      lappend kept $box
      continue
    }
    if {$hx1 > $x1} {
      lappend kept [list $x1 $y1 $hx1 $y2]
    }
    if {$hx2 < $x2} {
      lappend kept [list $hx2 $y1 $x2 $y2]
    }
    set cx1 [expr {max($x1, $hx1)}]
    set cx2 [expr {min($x2, $hx2)}]
    if {$hy1 > $y1} {
      lappend kept [list $cx1 $y1 $cx2 $hy1]
    }
    if {$hy2 < $y2} {
      lappend kept [list $cx1 $hy2 $cx2 $y2]
    }
  }
  return $kept
}

# Routing obstructions of the database. Those that span the die height are
# the reserved stripes.
set blocked [dict create]
set stripes [dict create]
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  set layer [[$box getTechLayer] getName]
  dict lappend blocked $layer [box_list $box]
  if {[$box yMin] <= [$die yMin] && [$box yMax] >= [$die yMax]} {
    dict lappend stripes $layer [box_list $box]
  }
}

# Keep-out: a hard placement blockage that is also blocked on the top signal
# layer, so that other placement blockages leave the abstract closed
set keepouts {}
foreach blockage [$block getBlockages] {
  set box [box_list [$blockage getBBox]]
  if {![$blockage isSoft] && [dict exists $blocked $::env(MAX_ROUTING_LAYER)] && $box in [dict get $blocked $::env(MAX_ROUTING_LAYER)]} {
    lappend keepouts $box
  }
}

# Obstructions: every routing layer below the supply pins covers the die,
# less the keep-out on the signal layers and less the reserved stripes
set obstructions {}
for {set level 1} {$level < [$supply_layer getRoutingLevel]} {incr level} {
  set layer [[$tech findRoutingLayer $level] getName]
  set boxes [list [box_list $die]]
  if {$level <= $signal_top} {
    foreach hole $keepouts {
      set boxes [subtract $boxes $hole]
    }
  }
  if {[dict exists $stripes $layer]} {
    foreach hole [dict get $stripes $layer] {
      set boxes [subtract $boxes $hole]
    }
  }
  lappend obstructions $layer $boxes
}

# Header and outline. The block must be placed unrotated and unflipped, and
# LEF gives exactly that when SYMMETRY is left out.
set out [open $lef w]
puts $out "VERSION 5.8 ;\nBUSBITCHARS \"\[\]\" ;\nDIVIDERCHAR \"/\" ;"
puts $out "UNITS\n  DATABASE MICRONS [$block getDbUnitsPerMicron] ;\nEND UNITS\n"
puts $out "MACRO $design"
puts $out "  CLASS BLOCK ;"
puts $out "  FOREIGN $design 0 0 ;"
puts $out "  ORIGIN 0 0 ;"
puts $out "  SIZE [lef_number [$die dx]] BY [lef_number [$die dy]] ;"

# Signal pins
set signals 0
set supplies {}
foreach bterm [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getBTerms]] {
  set name [$bterm getName]
  set type [$bterm getSigType]
  if {$type in {POWER GROUND}} {
    lappend supplies $bterm
    continue
  }
  set direction [dict get {INPUT INPUT OUTPUT OUTPUT INOUT INOUT FEEDTHRU INOUT} [$bterm getIoType]]
  set use [expr {$type in {CLOCK ANALOG} ? $type : "SIGNAL"}]
  puts $out "  PIN $name\n    DIRECTION $direction ;\n    USE $use ;"
  foreach bpin [$bterm getBPins] {
    puts $out "    PORT"
    foreach box [$bpin getBoxes] {
      puts $out "      LAYER [[$box getTechLayer] getName] ;\n        [rect [box_list $box]]"
    }
    puts $out "    END"
  }
  puts $out "  END $name"
  incr signals
}

# Supply pins: the straps on the supply pin layer and nothing else
set straps {}
foreach bterm $supplies {
  set name [$bterm getName]
  set boxes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] eq [$supply_layer getName]} {
        lappend boxes [box_list $box]
      }
    }
  }
  if {![llength $boxes]} {
    error "handoff: supply pin $name has no shape on [$supply_layer getName]"
  }
  puts $out "  PIN $name\n    DIRECTION INOUT ;\n    USE [$bterm getSigType] ;\n    PORT\n      LAYER [$supply_layer getName] ;"
  foreach box $boxes {
    puts $out "        [rect $box]"
  }
  puts $out "    END\n  END $name"
  lappend straps "$name [llength $boxes]"
}

puts $out "  OBS"
foreach {layer boxes} $obstructions {
  puts $out "    LAYER $layer ;"
  foreach box $boxes {
    puts $out "      [rect $box]"
  }
}
puts $out "  END\nEND $design\n\nEND LIBRARY"
close $out

puts "handoff: wrote $lef"
puts "handoff: $signals signal pins, supply straps [join $straps {, }]"
puts "handoff: [llength $keepouts] keep-out, reserved stripes [join [lmap {layer boxes} $stripes {string cat "$layer " [llength $boxes]}] {, }]"
puts "handoff: OBS rectangles [join [lmap {layer boxes} $obstructions {string cat "$layer " [llength $boxes]}] {, }]"
