# Clock tree, then setup and hold repair at the slow and fast corners
source $::env(FLOW_DIR)/load.tcl
read_db $::env(OUT)/3_4_placed.odb

define_corners slow fast
foreach lib [concat $::env(LIBS_SS) $::env(MACRO_LIBS) [block_libs SS]] {
  read_liberty -corner slow $lib
}
foreach lib [concat $::env(LIBS_FF) $::env(MACRO_LIBS) [block_libs FF]] {
  read_liberty -corner fast $lib
}
read_sdc $::env(SDC)
source $::env(SET_RC)
set_dont_use $::env(DONT_USE)
puts "padded masters: [pad_wide_masters]"

# The trunk runs on the two top signal layers, so its estimate uses the lower one
set tech [ord::get_db_tech]
set top_level [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
set trunk_layer [[$tech findRoutingLayer [expr {$top_level - 1}]] getName]
set_wire_rc -clock -layer $trunk_layer

# SRAM clock pins off the tree.
# The tree builder gives the SRAMs a macro tree of their own, which clocked
# one register file 66 ps after the registers that drive it. Each SRAM gets a
# buffer beside a leaf buffer of the register tree instead, after the tree.
set block [ord::get_db_block]
set srams {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![string match fake* [$master getName]]} {
    continue
  }
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [[$iterm getMTerm] getName] in {clk wclk rclk}} {
      lappend pins $iterm
      set root $net
    }
  }
  if {![llength $pins]} {
    continue
  }
  set sinks {}
  foreach iterm [$root getITerms] {
    if {[string match SDF* [[[$iterm getInst] getMaster] getName]]} {
      lappend sinks [$iterm getInst]
    }
  }
  if {![llength $sinks]} {
    continue
  }
  foreach iterm $pins {
    $iterm disconnect
  }
  lappend srams [list $inst $pins $sinks]
}
puts "SRAMs off the tree: [llength $srams]"

# Clusters of 24 sinks within 20 um: with the leaf split below, the
# channel's registers spread over 77 ps at placement, against 96 ps with
# clusters of 15 um. (-balance_levels, once given here, is obsolete in this
# OpenROAD: it only logs CTS-0132 and changes nothing.)
# CTS_EXTRA_ARGS is the level's own: the top builds its tree with
# -no_obstruction_aware, since its tree otherwise went round the partitions
# along the south margin to reach the west strip's capture registers.
# Clock gates by row (flow/gate_rows.tcl)
source $::env(FLOW_DIR)/gate_rows.tcl
set horizontal_trunk [expr {[[$tech findLayer $trunk_layer] getDirection] eq "HORIZONTAL" ? $trunk_layer : $::env(MAX_ROUTING_LAYER)}]
set gates [place_gates_by_rows [$tech findLayer $horizontal_trunk] 24]
detailed_placement
check_placement

clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L -buf_list BUFx12_ASAP7_75t_L \
  -sink_clustering_enable -sink_clustering_size 24 -sink_clustering_max_diameter 20 \
  {*}[expr {[info exists ::env(CTS_EXTRA_ARGS)] ? $::env(CTS_EXTRA_ARGS) : ""}] \
  -repair_clock_nets -dont_use_dummy_load

# Leaf nets split by span. The tree builder reports clusters of 15 um but
# made leaf nets of 30 registers spread over up to 133 um of a lane's rows;
# routed on M2 to M4, the worst of them gave 77.6 ps of slew at the clock pins.
# Each leaf net's registers are taken into square tiles of LEAF_SPAN um, west
# to east and south to north, and a tile of more than LEAF_LOADS registers is
# cut by count. The first group keeps the leaf buffer, which moves to its
# centre; each other group gets a copy of it on the same parent net, at its
# own centre. The tree builder names leaf nets clknet_leaf_* or
# clknet_*__leaf_*, and a tall one in the top's east strip (51 x 32 um) gave
# 73.3 ps when only the west-to-east span was bounded.
set leaf_span [um 20]
set leaf_loads 30
set buffer_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set split_nets 0
set split_buffers 0
foreach net [$block getNets] {
  if {![string match clknet_*leaf_* [$net getName]]} {
    continue
  }
  set driver NULL
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } else {
      set box [[$iterm getInst] getBBox]
      lappend sinks [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  if {$driver eq "NULL" || [llength $sinks] < 2} {
    continue
  }
  set x0 [tcl::mathfunc::min {*}[lmap sink $sinks {lindex $sink 1}]]
  set y0 [tcl::mathfunc::min {*}[lmap sink $sinks {lindex $sink 2}]]
  set tiles [dict create]
  foreach sink $sinks {
    set key [list [expr {([lindex $sink 1] - $x0) / $leaf_span}] [expr {([lindex $sink 2] - $y0) / $leaf_span}]]
    dict lappend tiles $key $sink
  }
  set groups {}
  foreach key [lsort -index 0 -integer [lsort -index 1 -integer [dict keys $tiles]]] {
    set members [lsort -integer -index 1 [dict get $tiles $key]]
    for {set first 0} {$first < [llength $members]} {incr first $leaf_loads} {
      lappend groups [lrange $members $first [expr {$first + $leaf_loads - 1}]]
    }
  }
  if {[llength $groups] == 1} {
    continue
  }
  incr split_nets
  set parent [[$driver findITerm A] getNet]
  set index 0
  foreach group $groups {
    set x [expr {round([::tcl::mathop::+ {*}[lmap sink $group {lindex $sink 1}]] / double([llength $group]))}]
    set y [expr {round([::tcl::mathop::+ {*}[lmap sink $group {lindex $sink 2}]] / double([llength $group]))}]
    if {$index == 0} {
      set buffer $driver
    } else {
      set name [$net getName]_split$index
      set buffer [odb::dbInst_create $block $buffer_master clkbuf_[string range $name 7 end]]
      set group_net [odb::dbNet_create $block $name]
      $group_net setSigType CLOCK
      [$buffer findITerm A] connect $parent
      [$buffer findITerm Y] connect $group_net
      foreach sink $group {
        set iterm [lindex $sink 0]
        $iterm disconnect
        $iterm connect $group_net
      }
      incr split_buffers
    }
    $buffer setLocation [expr {$x - [$buffer_master getWidth] / 2}] [expr {$y - [$buffer_master getHeight] / 2}]
    $buffer setPlacementStatus PLACED
    incr index
  }
}
puts "leaf nets split: $split_nets, buffers added: $split_buffers"

proc is_buffer {inst} {
  expr {$inst ne "NULL" && [string match BUF* [[$inst getMaster] getName]]}
}

# Upper tree levels clear of the macros
# Two level-3 buffers stood on the end of a row that an SRAM's halo cuts,
# which is fed along M2 from one side only, and dropped 0.62% on VSS. A
# buffer that drives other buffers moves 3 um clear of any macro's halo.
set halo [um $::env(MACRO_HALO)]
set clearance [um 3]
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}] \
      [string match fake* [[$inst getMaster] getName]]]
  }
}
set cleared 0
foreach inst [$block getInsts] {
  if {![is_buffer $inst] || ![string match clkbuf_* [$inst getName]]} {
    continue
  }
  set drives_buffer 0
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {![$iterm isOutputSignal] && [is_buffer [$iterm getInst]]} {
      set drives_buffer 1
    }
  }
  if {!$drives_buffer} {
    continue
  }
  set box [$inst getBBox]
  set width [expr {[$box xMax] - [$box xMin]}]
  foreach macro $macro_boxes {
    lassign $macro x1 y1 x2 y2 sram
    if {[$box yMax] <= $y1 || [$box yMin] >= $y2} {
      continue
    }
    if {[$box xMin] >= $x2 && [$box xMin] < $x2 + $clearance} {
      set east 1
    } elseif {[$box xMax] <= $x1 && [$box xMax] > $x1 - $clearance} {
      set east 0
    } elseif {$sram && [$box xMax] > $x1 && [$box xMin] < $x2} {
      # Over an SRAM or its halo: the legalizer would take it to the halo's
      # edge, so it goes to the nearer side, clear of the halo. A buffer over
      # a partition is left to the legalizer, which takes it to the channel
      # above or below.
      set east [expr {[$box xMin] + [$box xMax] > $x1 + $x2}]
    } else {
      continue
    }
    if {$east} {
      $inst setLocation [expr {$x2 + $clearance}] [$box yMin]
    } else {
      $inst setLocation [expr {$x1 - $clearance - $width}] [$box yMin]
    }
    set box [$inst getBBox]
    incr cleared
  }
}
puts "upper clock buffers moved clear of the macros: $cleared"

# SRAMs back on the register tree
foreach entry $srams {
  lassign $entry inst pins sinks
  set pin_box [[lindex $pins 0] getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set nearest {}
  set best 1e12
  foreach flop $sinks {
    set box [$flop getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $best} {
      set best $distance
      set nearest $flop
    }
  }
  set leaf [[$nearest findITerm CLK] getNet]
  set driver {}
  foreach iterm [$leaf getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  set parent [[$driver findITerm A] getNet]
  # Two levels above the leaf buffer's input net, while buffers drive it:
  # hung at the leaf level, the SRAMs took their clock 38 to 85 ps after the
  # registers that write them at FF, against a hold time of 50 ps, and 325
  # of their input pins needed hold padding (runs/hold_account_1.rst). Their
  # input setup slack at SS was 184 ps or more.
  for {set up 0} {$up < 2} {incr up} {
    set upper NULL
    foreach iterm [$parent getITerms] {
      if {[$iterm isOutputSignal]} {
        set upper [$iterm getInst]
      }
    }
    if {![is_buffer $upper]} {
      break
    }
    set parent [[$upper findITerm A] getNet]
  }
  set name [string map {\\ {} / _ . _ [ _ ] _} [$inst getName]]
  set buffer [odb::dbInst_create $block $buffer_master clkbuf_sram_$name]
  set net [odb::dbNet_create $block clknet_sram_$name]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $net
  foreach iterm $pins {
    $iterm connect $net
  }
  set macro_box [$inst getBBox]
  set offset [um 1.5]
  if {2 * $pin_x < [$macro_box xMin] + [$macro_box xMax]} {
    set x [expr {[$macro_box xMin] - $offset - [$buffer_master getWidth]}]
  } else {
    set x [expr {[$macro_box xMax] + $offset}]
  }
  $buffer setLocation $x $pin_y
  $buffer setPlacementStatus PLACED
  puts "SRAM [$inst getName]: buffer beside [$driver getName], [format %.1f [microns $best]] um to its nearest register"
}
# Leaves of the registers that capture input ports, taken PORT_LEAVES_UP
# levels up the tree where the level sets it
proc input_fed {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 6} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return 1
      }
    }
    set driver NULL
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver [$pin getInst]
      }
    }
    if {![is_buffer $driver]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}
set input_leaves {}
if {[env_list PORT_LEAVES_UP] ne ""} {
  foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]] || ![input_fed [$inst findITerm D]]} {
      continue
    }
    foreach iterm [[[$inst findITerm CLK] getNet] getITerms] {
      if {[$iterm isOutputSignal] && [is_buffer [$iterm getInst]]} {
        lappend input_leaves [$iterm getInst]
      }
    }
  }
  set input_leaves [lsort -unique $input_leaves]
  foreach leaf $input_leaves {
    set input [$leaf findITerm A]
    set net [$input getNet]
    for {set up 0} {$up < $::env(PORT_LEAVES_UP)} {incr up} {
      set upper NULL
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set upper [$iterm getInst]
        }
      }
      if {![is_buffer $upper]} {
        break
      }
      set net [[$upper findITerm A] getNet]
    }
    $input disconnect
    $input connect $net
  }
}
puts "input capture leaves taken up the tree: [llength $input_leaves]"

set gate_cells [abut_gate_roots $gates]
global_connect
detailed_placement
check_placement

# Where the legalizer left the upper tree levels
set near 0
foreach inst [$block getInsts] {
  if {![is_buffer $inst] || ![string match clkbuf_* [$inst getName]]} {
    continue
  }
  set drives_buffer 0
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {![$iterm isOutputSignal] && [is_buffer [$iterm getInst]]} {
      set drives_buffer 1
    }
  }
  if {!$drives_buffer} {
    continue
  }
  set box [$inst getBBox]
  foreach macro $macro_boxes {
    lassign $macro x1 y1 x2 y2 sram
    if {$sram && [$box yMax] > $y1 && [$box yMin] < $y2 && [$box xMax] > $x1 - $clearance / 2 && [$box xMin] < $x2 + $clearance / 2} {
      puts "upper clock buffer [$inst getName] within [format %.1f [microns [expr {$clearance / 2}]]] um of a macro's halo at ([format %.3f [microns [$box xMin]]], [format %.3f [microns [$box yMin]]])"
      incr near
    }
  }
}
puts "upper clock buffers near a macro's halo after legalization: $near"

# Scan chains reordered by clock leaf (flow/scan_reorder.tcl)
source $::env(FLOW_DIR)/scan_reorder.tcl
scan_reorder

# Port budgets follow the tree
set ::clock_tree_built 1
read_sdc $::env(SDC)
estimate_parasitics -placement
if {[info exists ::env(CLOCK_PAD_BELOW_PS)] && $::env(CLOCK_PAD_BELOW_PS) ne ""} {
  source $::env(FLOW_DIR)/clock_pad.tcl
  check_placement
}
# Scan inputs joined anew can carry longer wires
repair_design {*}[repair_design_args]
report_clock_skew
save_stage 4_1_cts.odb

repair_timing -setup -setup_margin 5 -repair_tns 100

# Hold: the kit's delay cells are freed for padding, since the scan shift
# paths alone took about 3,900 BUFx2 at a 10 ps margin. The margin is the
# level's (hold_margin in flow/load.tcl).
unset_dont_use [get_lib_cells {*/HB*xp67_ASAP7_75t_*}]
repair_timing -hold -hold_margin [hold_margin]
# The trim keeps 5 ps over the margin: trimmed to the margin itself at the
# tree and global route, 139 of the channel's endpoints fell below it once
# routed, and the ECO padded them again with HB4xp67 (runs/recovery_1.rst)
source $::env(FLOW_DIR)/hold_trim.tcl
hold_trim [expr {[hold_margin] + 5}]
set_dont_use [get_lib_cells {*/HB*xp67_ASAP7_75t_*}]
detailed_placement
check_placement
estimate_parasitics -placement

# Trunk buffers off the reserved M7 stripes, at levels that reserve them;
# then, at every level, chains of one-load buffers abutted and straight
# stacks to the trunk-fed pins (flow/clock_pins.tcl)
source $::env(FLOW_DIR)/clock_pins.tcl
set pinned {}
if {[llength [env_list RESERVED_M7]]} {
  set pinned [clock_pins_off_stripes]
}
# The legalizer can push a trunk-fed cell that had a clear pin under a
# strap while it makes room, so the step runs again on what it left, with
# the cells already moved held, up to three passes in all
for {set pass 1} {$pass <= 3} {incr pass} {
  lappend pinned {*}[clock_pins_stacks]
  detailed_placement
  lassign [clock_pins_without_stack [expr {$pass == 3}]] without apart
  puts "straight stacks, pass $pass: $without trunk input pins without one after legalization, $apart chains not abutted"
  if {!$without && !$apart} {
    break
  }
}
foreach inst [concat $pinned $gate_cells] {
  $inst setPlacementStatus PLACED
}
check_placement
if {[llength [env_list RESERVED_M7]]} {
  puts "trunk input pins under a reserved stripe after legalization: [clock_pins_under_stripes]"
}
puts "trunk input pins without a straight stack after legalization: $without, chains not abutted: $apart"
estimate_parasitics -placement

foreach scene {slow fast} {
  report_checks -path_delay max -scenes $scene -format end -group_path_count 10
  report_checks -path_delay min -scenes $scene -format end -group_path_count 10
  set corner [sta::find_scene $scene]
  puts [format "cts %s: setup wns %.1f ps tns %.1f ps, hold wns %.1f ps" $scene \
    [expr {[sta::worst_slack_scene $corner max] * 1e12}] \
    [expr {[sta::total_negative_slack_scene_cmd $corner max] * 1e12}] \
    [expr {[sta::worst_slack_scene $corner min] * 1e12}]]
}
report_clock_skew
report_check_types -max_slew -max_capacitance -max_fanout -violators
puts [format "utilization after the tree: %.2f%%" [utilization]]
report_design_area
save_stage 4_cts.odb
