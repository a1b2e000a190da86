# Global route with repair, then detailed route. START=detail resumes from
# the saved global route, START=trunk from the trunks' pass (levels with
# TRUNK_PIN_WINDOW), and START=eco repairs hold on the routed database with
# the parasitics that finish.tcl extracted.
source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/trunk_route.tcl
# The guide move, which both levels' route files source too, is read here
# as well, since a run with START=detail reads no level route file
source $::env(FLOW_DIR)/guide_move.tcl
source $::env(FLOW_DIR)/supply_rows.tcl
set reports $::env(REPORTS)
set start [expr {[info exists ::env(START)] ? $::env(START) : "global"}]
set odb [dict get {global 4_cts.odb detail 5_1_grt.odb trunk 5_1_trunk.odb eco 5_2_route.odb} $start]
read_db $::env(OUT)/$odb

define_corners slow fast
foreach lib [concat $::env(LIBS_SS) $::env(MACRO_LIBS) [block_libs SS]] {
  read_liberty -corner slow $lib
}
foreach lib [concat $::env(LIBS_FF) $::env(MACRO_LIBS) [block_libs FF]] {
  read_liberty -corner fast $lib
}
set spef $::env(OUT)/6_final.spef
if {$start eq "eco"} {
  foreach scene {slow fast} {
    read_spef -corner $scene $spef
  }
}
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $::env(SET_RC)
set_dont_use $::env(DONT_USE)
puts "padded masters: [pad_wide_masters]"

# Clock trunks on the two top signal layers, leaf nets with the signals
set tech [ord::get_db_tech]
set top_level [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
set trunk_layer [[$tech findRoutingLayer [expr {$top_level - 1}]] getName]
set_wire_rc -clock -layer $trunk_layer
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $trunk_layer-$::env(MAX_ROUTING_LAYER)
# M6 and M7 keep a smaller margin: their pitch is wide, and at the top the
# reserved M7 stripes are already obstructions. With 0.25 there the top's
# global route was still overflowing after 49 extra passes.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-M5 0.25
set_global_routing_layer_adjustment M6-$::env(MAX_ROUTING_LAYER) 0.05

# Clock trunks on their layers by construction. The global router gives a
# trunk net the clock layers, but in the channel it still laid 178 um of
# trunk segments on M2 to M4 (10 nets), most where the extra iterations that
# remove overflow ripped them up. Before detailed routing each such segment of
# a trunk net moves to the clock layer of its direction, with a stack of via
# guides at both ends. Trunk nets are those that the rule report counts
# (trunk_nets in flow/load.tcl).
proc lift_trunk_guides {low high} {
  set tech [ord::get_db_tech]
  set low_level [[$tech findLayer $low] getRoutingLevel]
  set high_level [[$tech findLayer $high] getRoutingLevel]
  # The clock layer of each direction, the higher one where both serve
  foreach level [list $low_level $high_level] {
    set layer [$tech findRoutingLayer $level]
    set target([$layer getDirection]) $layer
  }
  set moved 0
  set length 0.0
  set nets 0
  foreach net [trunk_nets] {
    set lifted 0
    foreach guide [$net getGuides] {
      set layer [$guide getLayer]
      set level [$layer getRoutingLevel]
      if {$level >= $low_level || $level < 2} {
        continue
      }
      set box [$guide getBox]
      set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
      set long [expr {$horizontal ? [$box dx] : [$box dy]}]
      set short [expr {$horizontal ? [$box dy] : [$box dx]}]
      if {$long < 2 * $short} {
        continue
      }
      set up $target([$layer getDirection])
      lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x1 y1 x2 y2
      if {$horizontal} {
        set ends [list [list $x1 $y1 [expr {$x1 + $short}] $y2] [list [expr {$x2 - $short}] $y1 $x2 $y2]]
      } else {
        set ends [list [list $x1 $y1 $x2 [expr {$y1 + $short}]] [list $x1 [expr {$y2 - $short}] $x2 $y2]]
      }
      odb::dbGuide_destroy $guide
      odb::dbGuide_create $net $up $up [odb::new_Rect $x1 $y1 $x2 $y2] 0
      foreach end $ends {
        for {set at $level} {$at < [$up getRoutingLevel]} {incr at} {
          odb::dbGuide_create $net [$tech findRoutingLayer $at] [$tech findRoutingLayer [expr {$at + 1}]] [odb::new_Rect {*}$end] 0
        }
      }
      incr moved
      set length [expr {$length + double($long) / [[ord::get_db_block] getDbUnitsPerMicron]}]
      set lifted 1
    }
    incr nets $lifted
  }
  puts [format "trunk guides lifted: %d segments, %.1f um, in %d nets" $moved $length $nets]
}

proc report_slack {stage} {
  foreach scene {slow fast} {
    set corner [sta::find_scene $scene]
    puts [format "%s %s: setup wns %.1f ps tns %.1f ps, hold wns %.1f ps" $stage $scene \
      [expr {[sta::worst_slack_scene $corner max] * 1e12}] \
      [expr {[sta::total_negative_slack_scene_cmd $corner max] * 1e12}] \
      [expr {[sta::worst_slack_scene $corner min] * 1e12}]]
  }
}

# Steps of the level's own before global routing
if {$start eq "global" && [file exists $::env(FLOW_DIR)/$::env(DESIGN).route.tcl]} {
  source $::env(FLOW_DIR)/$::env(DESIGN).route.tcl
}

if {$start eq "global"} {
  # Global route; an overflow stops the run with the congestion report
  global_route -congestion_iterations 100 -congestion_report_file $reports/congestion.rpt -verbose
  estimate_parasitics -global_routing
  report_slack "global route"

  # Repair with global-route parasitics
  global_route -start_incremental
  repair_design {*}[repair_design_args]
  repair_timing -setup -setup_margin 5 -repair_tns 100
  unset_dont_use [get_lib_cells {*/HB*xp67_ASAP7_75t_*}]
  repair_timing -hold -hold_margin [hold_margin]
  source $::env(FLOW_DIR)/hold_trim.tcl
  hold_trim [expr {[hold_margin] + 5}]
  set_dont_use [get_lib_cells {*/HB*xp67_ASAP7_75t_*}]
  detailed_placement
  check_placement
  # The incremental pass left overflow around the repair buffers of the
  # channel, which a full global route of the repaired netlist clears
  global_route -end_incremental -allow_congestion
  global_route -congestion_iterations 100 -congestion_report_file $reports/congestion_repair.rpt

  # Slew and load once more, on the parasitics of that full route. It moves
  # wires that repair_design had met (top: 43 pins up to 391 ps at sign-off),
  # so a second round mends them and an incremental pass routes only the nets
  # that it changed.
  estimate_parasitics -global_routing
  global_route -start_incremental
  repair_design {*}[repair_design_args]
  detailed_placement
  global_route -end_incremental -allow_congestion -congestion_report_file $reports/congestion_final.rpt

  estimate_parasitics -global_routing
  report_slack "repaired"
  foreach scene {slow fast} {
    report_checks -path_delay max -scenes $scene -fields {slew cap fanout} -digits 1 > $reports/grt_setup_$scene.rpt
    report_checks -path_delay min -scenes $scene -digits 1 > $reports/grt_hold_$scene.rpt
    report_checks -path_delay max -scenes $scene -format end -group_path_count 20 >> $reports/grt_setup_$scene.rpt
  }
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/grt_electrical.rpt
  puts [format "utilization after global route: %.2f%%" [utilization]]
  save_stage 5_1_grt.odb
}

# ECO for slew, load and hold: new buffers are placed around the fixed
# routed cells, and the nets near them are routed again
if {$start eq "eco"} {
  foreach scene {slow fast} {
    read_spef -corner $scene $spef
  }
  report_slack "extracted"
  set before {}
  set masters {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set before [$inst getName] [$inst getPlacementStatus]
    dict set masters [$inst getName] [[$inst getMaster] getName]
    $inst setPlacementStatus LOCKED
  }
  global_route -start_incremental
  # Slew and load on the extracted parasitics. The top's second make signoff
  # left a net of 126 loads on one BUFx10 at 364 ps of slew against 320,
  # where the global route's estimate had been within the limit.
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/eco_electrical_before.rpt
  repair_design {*}[repair_design_args]
  # Setup on the extracted parasitics too. The partition's input paths carry
  # two hold cells each, and a tree that moved 16 ps between the global
  # route's estimate and extraction left them at -13.3 ps. Pin swaps and
  # buffer removal are left out, since the ECO reroutes only the nets of new
  # and resized cells. With a margin of 2 ps the hold repair that follows
  # left 0.8 ps, so the margin is the global route's 5 ps.
  repair_timing -setup -setup_margin 5 -repair_tns 100 -skip_pin_swap -skip_buffer_removal -skip_gate_cloning
  unset_dont_use [get_lib_cells {*/HB*xp67_ASAP7_75t_*}]
  repair_timing -hold -hold_margin [hold_margin]
  # The new delay cells are trimmed too, before they are placed and routed
  set new_cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![dict exists $before [$inst getName]]} {
      lappend new_cells [$inst getName]
    }
  }
  source $::env(FLOW_DIR)/hold_trim.tcl
  if {[llength $new_cells]} {
    hold_trim [expr {[hold_margin] + 2}] $new_cells
  }
  set_dont_use [get_lib_cells {*/HB*xp67_ASAP7_75t_*}]
  set nets {}
  set added {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[dict exists $before [$inst getName]]} {
      # A resized cell is legalized and rerouted like a new one
      if {[dict get $masters [$inst getName]] eq [[$inst getMaster] getName]} {
        continue
      }
      dict unset before [$inst getName]
      $inst setPlacementStatus PLACED
    }
    lappend added [$inst getName]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && $net ni $nets} {
        lappend nets $net
      }
    }
  }
  # The legalizer keeps no padding around fixed cells, so a new buffer could
  # close a padded neighbour's pin access (DRT-1231 ten minutes into routing).
  # The new buffers carry the site of padding themselves.
  # find_instance takes the database's names with their escaped brackets,
  # which get_cells does not match (STA-0349 on 26 of 74 top cells)
  if {[llength $added]} {
    set_placement_padding -instances [lmap name $added {sta::find_instance $name}] -left 1 -right 1
  }
  detailed_placement
  dict for {name status} $before {
    [[ord::get_db_block] findInst $name] setPlacementStatus $status
  }
  # Only the nets of the new cells and of every cell within 2 um of one lose
  # their wires, so the rest keeps the parasitics that the repair was
  # computed with. A full reroute here moved other paths (channel routing
  # run 3: -1.3 ps became -6.3 ps), and this local form met hold at +1.5 ps
  # with 0 DRC on a copy of that database (channel ECO trial 1). The reach
  # covers the pin access of padded neighbours, whose loss stopped an
  # earlier local ECO with DRT-1231.
  set block [ord::get_db_block]
  set reach [expr {2 * [$block getDbUnitsPerMicron]}]
  # Cells whose pins the router found without an access point in an earlier
  # try (DRT-1231), which make passes back: the nets of every cell within
  # reach of them lose their wires too, since wires of other nets over such
  # a pin had closed its access.
  set centres $added
  set freed {}
  foreach name [lsearch -all -inline -not [split [env_list ECO_FREE] " "] {}] {
    if {[$block findInst $name] eq "NULL"} {
      error "eco: no instance $name"
    }
    lappend centres $name
    lappend freed $name
  }
  # A clock-trunk net keeps its fixed wires near a new cell, and loses them
  # only with a pin on a new or resized cell, or near a cell that make frees
  # (flow/trunk_route.tcl)
  set trunks {}
  foreach net [trunk_nets] {
    dict set trunks [$net getName] 1
  }
  set touched {}
  set kept_trunks {}
  foreach name $centres {
    set free [expr {$name in $freed}]
    set box [[$block findInst $name] getBBox]
    set x1 [expr {[$box xMin] - $reach}]
    set y1 [expr {[$box yMin] - $reach}]
    set x2 [expr {[$box xMax] + $reach}]
    set y2 [expr {[$box yMax] + $reach}]
    foreach inst [$block getInsts] {
      set other [$inst getBBox]
      if {[$other xMax] < $x1 || [$other xMin] > $x2 || [$other yMax] < $y1 || [$other yMin] > $y2} {
        continue
      }
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} {
          continue
        }
        if {!$free && [dict exists $trunks [$net getName]] && $net ni $nets} {
          dict set kept_trunks [$net getName] 1
          continue
        }
        dict set touched [$net getName] $net
      }
    }
  }
  foreach name [dict keys $touched] {
    dict unset kept_trunks $name
  }
  puts "eco: [dict size $kept_trunks] trunk nets near new cells keep their wires"
  set removed 0
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr removed
    }
  }
  puts "eco: [llength $added] new cells, [llength $nets] nets split, $removed wires removed"
  # The incremental pass can end with overflow around the new cells, which
  # the detailed router then resolves; the trial's pass had none
  global_route -end_incremental -allow_congestion -congestion_report_file $reports/congestion_eco.rpt
  estimate_parasitics -global_routing
}

# Detailed routing only when setup is within reach at the slow corner
set slow_wns [expr {[sta::worst_slack_scene [sta::find_scene slow] max] * 1e12}]
if {$slow_wns < -45} {
  error [format "slow-corner setup %.1f ps at global route: not routing in detail" $slow_wns]
}

# Lifted guides move off blocked and shared tracks (flow/guide_move.tcl)
if {$start ni {eco trunk}} {
  lift_trunk_guides $trunk_layer $::env(MAX_ROUTING_LAYER)
  move_trunk_guides_to_free_tracks $trunk_layer $::env(MAX_ROUTING_LAYER)
  # Off rows that an M6 supply pair covers: the top's longest trunk piece ran
  # 16 um on M4 under a pair, in a guide row that the move took as free
  move_trunk_guides_off_supply_rows $trunk_layer $::env(MAX_ROUTING_LAYER)
  move_trunk_guides_off_supply_columns $trunk_layer $::env(MAX_ROUTING_LAYER)
  puts "trunk pins of clock buffers in supply rows: [clock_pins_in_supply_rows M6 1]"
  # A trial's switch: one trunk per row (flow/guide_move.tcl); not used by
  # the flow, since it raised the channel's trunk wire (runs/trunk_wire_7.rst)
  if {[env_list TRUNK_ROWS] ne ""} {
    set trunk_layers [list $trunk_layer $::env(MAX_ROUTING_LAYER)]
    if {[[$tech findLayer $trunk_layer] getDirection] eq "VERTICAL"} {
      set trunk_layers [lreverse $trunk_layers]
    }
    separate_trunk_rows {*}$trunk_layers
  }
}

# A trial's switch: trunk nets first, alone between the given layers
# (flow/trunk_route.tcl, runs/trunk_wire_5.rst); not used by the flow
if {[env_list TRUNK_PASS_LAYERS] ne ""} {
  route_trunks_alone {*}[env_list TRUNK_PASS_LAYERS] $reports
}
# Trunk nets first, alone, in the levels that set TRUNK_PIN_WINDOW
# (flow/trunk_route.tcl). The session ends after that pass, since a second
# detailed route in one session keeps the first one's pin access, in which
# the other nets had none (DRT-0218 on every signal net); make routes the
# signals with START=trunk. The ECO keeps the fixed trunk wires and has no
# such pass: a trunk net that it frees is routed with the signals.
if {$start ni {eco trunk} && [env_list TRUNK_PIN_WINDOW] ne ""} {
  route_trunks_in_windows $::env(TRUNK_PIN_WINDOW) $reports
  save_stage 5_1_trunk.odb
  puts "trunk pass saved in 5_1_trunk.odb; the signals are routed with START=trunk"
  exit
}
# The ECO routes around the trunks' fixed wires
if {$start eq "eco"} {
  fix_trunk_wires
}

# The detailed router runs at 8 threads whatever THREADS is: its result
# depends on the thread count, and 8 is the count that every recorded run
# used, so a run repeats exactly on a machine with another core count.
set_thread_count 8
detailed_route -output_drc $reports/route_drc.rpt -output_maze $::env(OUT)/maze.log \
  -drc_report_iter_step 10 -verbose 1
set_thread_count $::env(THREADS)

# The trunks' wires are fixed from here on, so that no later detailed route
# rips them up
fix_trunk_wires

check_antennas -report_file $reports/route_antennas.rpt
save_stage [expr {$start eq "eco" ? "5_3_eco.odb" : "5_2_route.odb"}]
