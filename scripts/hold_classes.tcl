# Hold endpoints of one level's database below the level's hold margin, at
# FF alone, classed by launch and capture (make hold-classes).
#   STAGE_ODB   the database in the level's folder (4_1_cts.odb: the tree
#               built, before hold repair)
#   HOLD_OUT    the output file, one row an endpoint, tab separated
# Parasitics are placement estimates with the clock wires on the layer below
# the top routing layer, as the tree stage sets them. Classes, in the order
# tested:
#   port_out      the endpoint is an output port
#   sram_in       the endpoint is an SRAM pin
#   partition_in  the endpoint is a hardened partition's pin
#   shift         the endpoint is a scan input (SI): a shift path
#   port_in       launched at an input port
#   partition_out launched inside a partition (its clock pin starts the path)
#   sram_out      launched by an SRAM
#   same_leaf     launch and capture registers on one leaf net
#   same_gate     on different leaves behind the same clock gate
#   diff_gates    behind two different clock gates
#   gated_free    one behind a clock gate, the other not
#   free_free     neither behind a clock gate, on different leaves
# Columns: class, endpoint, startpoint, slack and the margin less slack
# (what the path lacks), the clock skew that sign-off's STA gives the path,
# the clock cells the two clock paths share, and each one's clock cells.
source $::env(FLOW_DIR)/load.tcl
read_db $::env(OUT)/$::env(STAGE_ODB)
read_libraries FF
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $::env(SET_RC)
set tech [ord::get_db_tech]
set top_level [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
set_wire_rc -clock -layer [[$tech findRoutingLayer [expr {$top_level - 1}]] getName]
estimate_parasitics -placement
set margin [hold_margin]

# Clock cells from a clock pin back to the port, nearest first
proc clock_chain {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    return {}
  }
  set chain {}
  set net [$iterm getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 40} {incr depth} {
    set driver NULL
    foreach it [$net getITerms] {
      if {[$it isOutputSignal]} {
        set driver [$it getInst]
      }
    }
    if {$driver eq "NULL"} {
      break
    }
    lappend chain $driver
    set next NULL
    foreach input {CLK A} {
      set term [$driver findITerm $input]
      if {$term ne "NULL"} {
        set next $term
        break
      }
    }
    if {$next eq "NULL"} {
      break
    }
    set net [$next getNet]
  }
  return $chain
}
proc register_chain {inst} {
  foreach pin {CLK clk wclk rclk} {
    set chain [clock_chain $inst $pin]
    if {[llength $chain]} {
      return $chain
    }
  }
  return {}
}
proc first_gate {chain} {
  foreach cell $chain {
    if {[string match ICG* [[$cell getMaster] getName]]} {
      return $cell
    }
  }
  return {}
}
proc kind {inst} {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    return cell
  }
  return [expr {[string match fake* [$master getName]] ? "sram" : "partition"}]
}

set ends [find_timing_paths -path_delay min -group_path_count 1000000 -endpoint_path_count 1 -slack_max [expr {$margin * 1e-12}]]
set out [open $::env(HOLD_OUT) w]
puts $out "class\tendpoint\tstartpoint\tslack_ps\tlacks_ps\tskew_ps\tshared\tlaunch_cells\tcapture_cells"
set counts [dict create]
foreach path_end $ends {
  set end_pin [$path_end pin]
  set start_pin [get_property $path_end startpoint]
  set slack [expr {[$path_end slack] * 1e12}]
  set skew [expr {[$path_end clk_skew] * 1e12}]
  set end_inst [expr {[sta::Pin_is_top_level_port $end_pin] ? "NULL" : [sta::sta_to_db_inst [sta::Pin_instance $end_pin]]}]
  set start_inst [expr {[sta::Pin_is_top_level_port $start_pin] ? "NULL" : [sta::sta_to_db_inst [sta::Pin_instance $start_pin]]}]
  set launch [expr {$start_inst eq "NULL" ? {} : [register_chain $start_inst]}]
  set capture [expr {$end_inst eq "NULL" ? {} : [register_chain $end_inst]}]
  set shared 0
  set l [lreverse $launch]
  set c [lreverse $capture]
  while {$shared < [llength $l] && $shared < [llength $c] && [lindex $l $shared] eq [lindex $c $shared]} {
    incr shared
  }
  if {$end_inst eq "NULL"} {
    set class port_out
  } elseif {[kind $end_inst] eq "sram"} {
    set class sram_in
  } elseif {[kind $end_inst] eq "partition"} {
    set class partition_in
  } elseif {[get_property $end_pin lib_pin_name] eq "SI"} {
    set class shift
  } elseif {$start_inst eq "NULL"} {
    set class port_in
  } elseif {[kind $start_inst] eq "partition"} {
    set class partition_out
  } elseif {[kind $start_inst] eq "sram"} {
    set class sram_out
  } elseif {[lindex $launch 0] eq [lindex $capture 0]} {
    set class same_leaf
  } else {
    set launch_gate [first_gate $launch]
    set capture_gate [first_gate $capture]
    if {$launch_gate ne "" && $launch_gate eq $capture_gate} {
      set class same_gate
    } elseif {$launch_gate ne "" && $capture_gate ne ""} {
      set class diff_gates
    } elseif {$launch_gate ne "" || $capture_gate ne ""} {
      set class gated_free
    } else {
      set class free_free
    }
  }
  dict incr counts $class
  puts $out [format "%s\t%s\t%s\t%.1f\t%.1f\t%.1f\t%d\t%d\t%d" $class [get_full_name $end_pin] [get_full_name $start_pin] \
    $slack [expr {$margin - $slack}] $skew $shared [llength $launch] [llength $capture]]
}
close $out
puts "hold endpoints below the margin of $margin ps at FF: [llength $ends]"
dict for {class count} $counts {
  puts "  $class: $count"
}
