# Clock trunks routed alone on their own layers, then held fixed while the
# signals are routed (sourced by flow/route.tcl at every level).
#
# Release 1.1 routed the trunk nets together with about 38,000 signal nets
# in the channel. Its trial C6 (runs/trunk_wire_4.rst) routed the trunks
# first but with M2 to M4 open to them, and they took 63.2 um of those
# layers even alone. Here the detailed router routes only the trunk nets,
# with its routing layers held to the trunk layers (M5 and M6 in the
# partition, M6 and M7 at the top). Below its bottom layer the router builds
# only via stacks from a pin's access point and wires along the lower
# layers' own tracks (restricted routing), so a trunk net reaches a cell's
# M1 pin through the straight stack that flow/clock_pins.tcl kept clear.
# The trunk wires are then marked FIXED, which the detailed router reads
# from a net's first path and does not rip up, and the signals are routed
# around them.

# Every net that the pass must not route: a regular net other than the given
# ones, with no wire yet, is marked special and loses its guides for the
# pass (the router reads a special net's guides but gives its pins no access
# points, DRT-0218). Returns what restore_hidden_nets needs.
proc hide_nets_except {keep} {
  set kept {}
  foreach net $keep {
    dict set kept [$net getName] 1
  }
  set hidden {}
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [dict exists $kept [$net getName]] || [$net getWire] ne "NULL"} {
      continue
    }
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set guides {}
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      set via [$guide getViaLayer]
      lappend guides [list [$guide getLayer] [expr {$via eq "NULL" ? "" : $via}] \
        [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$guide isCongested]]
      odb::dbGuide_destroy $guide
    }
    $net setSpecial
    lappend hidden [list $net $guides]
    incr count
  }
  return $hidden
}

proc restore_hidden_nets {hidden} {
  foreach entry $hidden {
    lassign $entry net guides
    $net clearSpecial
    foreach guide $guides {
      lassign $guide layer via x1 y1 x2 y2 congested
      if {$via eq ""} {
        set via $layer
      }
      odb::dbGuide_create $net $layer $via [odb::new_Rect $x1 $y1 $x2 $y2] $congested
    }
  }
}

# Wire type of a net's whole wire, written again path by path. The decoder
# gives every item but a patch rectangle (getRect takes output arguments
# that the Tcl interface cannot pass), so patches are read from the wire's
# raw data in their order. The rewrite must give back the same raw data but
# for the wire-type bits of the path opcodes, or it stops the run.
proc wire_raw {wire} {
  set raw {}
  for {set i 0} {$i < [$wire length]} {incr i} {
    lappend raw [$wire getOpcode $i] [$wire getData $i]
  }
  return $raw
}

proc set_wire_type {net type} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 0
  }
  set before [wire_raw $wire]
  # Patches (opcode 14, then three operands), and no mask colours
  set rects {}
  set index 0
  foreach {op data} $before {
    set code [expr {$op & 0x1f}]
    if {$code == 14} {
      lappend rects [lindex $before [expr {2 * $index + 1}]] [lindex $before [expr {2 * $index + 3}]] [lindex $before [expr {2 * $index + 5}]] [lindex $before [expr {2 * $index + 7}]]
    } elseif {$code in {16 17} && $data != 0} {
      error "set_wire_type: [$net getName] has mask colours"
    }
    incr index
  }
  # Decode every item first, since the encoder writes over the same wire
  set items {}
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {1} {
    set op [$decoder next]
    switch -- $op {
      0 { lappend items [list path [$decoder getLayer]] }
      1 { lappend items [list junction [$decoder getJunctionValue]] }
      2 { lappend items [list short [$decoder getJunctionValue] [$decoder getLayer]] }
      3 { lappend items [list vwire [$decoder getJunctionValue] [$decoder getLayer]] }
      4 { lappend items [list point [$decoder getJunctionId] {*}[$decoder getPoint] [$decoder getProperty]] }
      5 { lappend items [list point_ext [$decoder getJunctionId] {*}[$decoder getPoint_ext] [$decoder getProperty]] }
      6 { lappend items [list via [$decoder getJunctionId] [$decoder getVia]] }
      7 { lappend items [list tech_via [$decoder getJunctionId] [$decoder getTechVia]] }
      8 { lappend items [list rect] }
      9 { lappend items [list iterm [$decoder getITerm]] }
      10 { lappend items [list bterm [$decoder getBTerm]] }
      11 { lappend items [list rule [$decoder getRule]] }
      12 { break }
      default { error "set_wire_type: [$net getName]: opcode $op" }
    }
  }
  # Encode again. A junction's path starts with the junction's own point,
  # which the encoder writes itself, so that point is taken from the items.
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  set map {}
  set rect 0
  set count [llength $items]
  for {set i 0} {$i < $count} {incr i} {
    set item [lindex $items $i]
    set next [lindex $items [expr {$i + 1}] 0]
    set rule ""
    switch -- [lindex $item 0] {
      path {
        if {$next eq "rule"} {
          incr i
          set rule [lindex $items $i 1]
          $encoder newPath [lindex $item 1] $type $rule
        } else {
          $encoder newPath [lindex $item 1] $type
        }
      }
      junction {
        set old [lindex $item 1]
        if {![dict exists $map $old]} {
          error "set_wire_type: [$net getName]: junction $old not seen"
        }
        if {$next eq "rule"} {
          incr i
          set rule [lindex $items $i 1]
        }
        incr i
        set start [lindex $items $i]
        lassign $start kind id
        if {$kind eq "point"} {
          if {$rule eq ""} {
            $encoder newPath [dict get $map $old] $type
          } else {
            $encoder newPath [dict get $map $old] $type $rule
          }
        } elseif {$kind eq "point_ext"} {
          set ext [lindex $start 4]
          if {$rule eq ""} {
            $encoder newPathExt [dict get $map $old] $ext $type
          } else {
            $encoder newPathExt [dict get $map $old] $ext $type $rule
          }
        } else {
          error "set_wire_type: [$net getName]: junction without its point"
        }
        dict set map $id [dict get $map $old]
      }
      short - vwire {
        set old [lindex $item 1]
        if {![dict exists $map $old]} {
          error "set_wire_type: [$net getName]: junction $old not seen"
        }
        set command [expr {[lindex $item 0] eq "short" ? "newPathShort" : "newPathVirtualWire"}]
        if {$next eq "rule"} {
          incr i
          $encoder $command [dict get $map $old] [lindex $item 2] $type [lindex $items $i 1]
        } else {
          $encoder $command [dict get $map $old] [lindex $item 2] $type
        }
      }
      point {
        lassign $item kind id x y property
        if {$property != 0} {
          error "set_wire_type: [$net getName]: point property $property"
        }
        dict set map $id [$encoder addPoint $x $y]
      }
      point_ext {
        # The Tcl interface passes no uint32_t, so addPoint with three
        # integers is the form with an extension and no property
        lassign $item kind id x y ext property
        if {$property != 0} {
          error "set_wire_type: [$net getName]: point property $property"
        }
        dict set map $id [$encoder addPoint $x $y $ext]
      }
      via {
        dict set map [lindex $item 1] [$encoder addVia [lindex $item 2]]
      }
      tech_via {
        dict set map [lindex $item 1] [$encoder addTechVia [lindex $item 2]]
      }
      rect {
        $encoder addRect {*}[lrange $rects [expr {4 * $rect}] [expr {4 * $rect + 3}]]
        incr rect
      }
      iterm {
        $encoder addITerm [lindex $item 1]
      }
      bterm {
        $encoder addBTerm [lindex $item 1]
      }
      rule {
        error "set_wire_type: [$net getName]: rule out of place"
      }
    }
  }
  $encoder end
  # The same data, with only the wire-type bits of path opcodes changed
  set after [wire_raw [$net getWire]]
  if {[llength $after] != [llength $before]} {
    error "set_wire_type: [$net getName]: [llength $before] raw items became [llength $after]"
  }
  foreach {op data} $before {op2 data2} $after {
    set code [expr {$op & 0x1f}]
    set mask [expr {$code in {0 1 2 13} ? 0x1f : 0xff}]
    if {$data != $data2 || ($op & $mask) != ($op2 & $mask)} {
      error "set_wire_type: [$net getName]: raw data changed ($op $data became $op2 $data2)"
    }
  }
  return 1
}

# Trunk nets without a wire, routed alone between the given layers, then
# every trunk wire marked FIXED
proc route_trunks_alone {low high reports} {
  set trunks [trunk_nets]
  set unrouted [lmap net $trunks {expr {[$net getWire] eq "NULL" ? $net : [continue]}}]
  puts "trunk pass: [llength $unrouted] of [llength $trunks] trunk nets without a wire"
  if {[llength $unrouted]} {
    set hidden [hide_nets_except $trunks]
    puts "trunk pass: [llength $hidden] other nets set aside"
    # The detailed router takes its layer range from set_routing_layers
    # (-bottom_routing_layer is refused, DRT-0509)
    set_routing_layers -signal $low-$high -clock $low-$high
    set_thread_count 8
    detailed_route -via_access_layer M2 -output_drc $reports/route_trunk_drc.rpt -verbose 1
    set_thread_count $::env(THREADS)
    set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
      -clock $low-$::env(MAX_ROUTING_LAYER)
    restore_hidden_nets $hidden
    set missing [lmap net $unrouted {expr {[$net getWire] eq "NULL" ? [$net getName] : [continue]}}]
    if {[llength $missing]} {
      error "trunk pass: [llength $missing] trunk nets not routed, e.g. [lrange $missing 0 4]"
    }
  }
  fix_trunk_wires
}

# Every trunk wire FIXED
proc fix_trunk_wires {} {
  set fixed 0
  set trunks [trunk_nets]
  foreach net $trunks {
    incr fixed [set_wire_type $net FIXED]
  }
  puts "trunk wires fixed: $fixed of [llength $trunks] trunk nets"
}

# Trunk nets routed alone, with the layers below the trunk layers closed
# except in a window round each pin of a trunk net (levels that set
# TRUNK_PIN_WINDOW, in um). Routed together with the signals, the detailed
# router left a trunk guide on M7 for a piece on M5 or M3 where that saved
# vias: at the top of the make signoff of 295de35, a 3.93 um descent on M5
# to a pin 4.4 um from the M6 trunk (clknet_3_4_1_clk_dsp_regs), and M3
# joins of 1.1 to 2.0 um between a leaf-split buffer and leaf buffers in its
# column (runs/trunk_wire_9.rst). Holding the router's layer range to the
# trunk layers found no path in the channel (DRT-0255, runs/trunk_wire_5.rst),
# since no on-track via stack reaches them from M1: each stack needs jogs of
# up to one track on the layers between. Here the router keeps every layer,
# and obstructions on the layers below the trunk layers leave it only the
# windows, whose size bounds each low piece. The obstructions go again
# before the signals are routed, and the trunk wires stay FIXED.
proc route_trunks_in_windows {window reports} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set margin [um $window]
  set trunks [trunk_nets]
  # Windows round the pins of trunk nets: cells' pins, the ports, and the
  # clock pins of blocks, since an SRAM's clock pin is on M4 (a partition's
  # is on a trunk layer, and its window is unused)
  set windows {}
  foreach net $trunks {
    foreach iterm [$net getITerms] {
      set box [$iterm getBBox]
      lappend windows [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
        [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      lappend windows [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
        [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
    }
  }
  set rects [window_complement [$block getDieArea] $windows]
  # Layers from the lowest routing layer up to the one below the trunk layers
  set low_level [[$tech findLayer $::env(MIN_ROUTING_LAYER)] getRoutingLevel]
  set top_level [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
  set closed {}
  set obstructions {}
  for {set level $low_level} {$level < $top_level - 1} {incr level} {
    set layer [$tech findRoutingLayer $level]
    lappend closed [$layer getName]
    foreach rect $rects {
      lappend obstructions [odb::dbObstruction_create $block $layer {*}$rect]
    }
  }
  puts "trunk pass: [llength $windows] pin windows of $window um, [llength $rects] obstructions on each of [join $closed {, }]"
  set unrouted [lmap net $trunks {expr {[$net getWire] eq "NULL" ? $net : [continue]}}]
  puts "trunk pass: [llength $unrouted] of [llength $trunks] trunk nets without a wire"
  set hidden [hide_nets_except $trunks]
  puts "trunk pass: [llength $hidden] other nets set aside"
  set_thread_count 8
  detailed_route -output_drc $reports/route_trunk_drc.rpt -verbose 1
  set_thread_count $::env(THREADS)
  restore_hidden_nets $hidden
  foreach obstruction $obstructions {
    odb::dbObstruction_destroy $obstruction
  }
  set missing [lmap net $unrouted {expr {[$net getWire] eq "NULL" ? [$net getName] : [continue]}}]
  if {[llength $missing]} {
    error "trunk pass: [llength $missing] trunk nets not routed, e.g. [lrange $missing 0 4]"
  }
  # The pass must end clean, since the signals' route does not rip up the
  # fixed trunk wires it leaves
  drc_report_clean $reports/route_trunk_drc.rpt
  fix_trunk_wires
}

# A detailed router's DRC report with no marker: the router writes an empty
# file when it leaves no violation. A missing file or any line in it stops
# the run.
proc drc_report_clean {path} {
  if {![file exists $path]} {
    error "no DRC report $path"
  }
  set file [open $path]
  set lines [lsearch -all -inline -not -regexp [split [read $file] \n] {^\s*$}]
  close $file
  if {[llength $lines]} {
    error "DRC report $path is not empty: [lindex $lines 0] ([llength $lines] lines)"
  }
}

# Rectangles that cover an area but for the given windows, as {x1 y1 x2 y2}
# lists in database units: bands between the windows' edges, each cut at the
# windows that span it, and equal neighbouring bands merged
proc window_complement {area windows} {
  set ys [list [$area yMin] [$area yMax]]
  foreach window $windows {
    lassign $window x1 y1 x2 y2
    lappend ys [expr {max($y1, [$area yMin])}] [expr {min($y2, [$area yMax])}]
  }
  set ys [lsort -integer -unique $ys]
  set rects {}
  # Open rectangles by their x span: {x1 x2} -> y1
  set open [dict create]
  for {set i 0} {$i < [llength $ys] - 1} {incr i} {
    set ya [lindex $ys $i]
    set yb [lindex $ys [expr {$i + 1}]]
    set spans {}
    foreach window $windows {
      lassign $window x1 y1 x2 y2
      if {$y1 <= $ya && $y2 >= $yb} {
        lappend spans [list $x1 $x2]
      }
    }
    set gaps {}
    set x [$area xMin]
    foreach span [lsort -integer -index 0 $spans] {
      lassign $span x1 x2
      if {$x1 > $x} {
        lappend gaps [list $x [expr {min($x1, [$area xMax])}]]
      }
      set x [expr {max($x, $x2)}]
    }
    if {$x < [$area xMax]} {
      lappend gaps [list $x [$area xMax]]
    }
    set next [dict create]
    foreach gap $gaps {
      if {[dict exists $open $gap]} {
        dict set next $gap [dict get $open $gap]
        dict unset open $gap
      } else {
        dict set next $gap $ya
      }
    }
    dict for {gap y1} $open {
      lappend rects [list {*}[lrange $gap 0 0] $y1 [lindex $gap 1] $ya]
    }
    set open $next
  }
  dict for {gap y1} $open {
    lappend rects [list [lindex $gap 0] $y1 [lindex $gap 1] [$area yMax]]
  }
  return $rects
}
