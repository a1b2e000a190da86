# Hand-off model of one mode and corner against the routed level (MODEL names the Liberty file)
source $::env(FLOW_DIR)/load.tcl
suppress_message STA 1010
set design $::env(DESIGN)
set mode $::env(MODE)
set corner $::env(CORNER)
set model $::env(MODEL)
set label [file tail $model]

# 5 ps is under 1% of the 909 ps cycle and a quarter of the 20 ps by which the
# 5% derate moves a 400 ps tree, yet far above the rounding of the Liberty figures.
set tolerance 5.0

set failures 0
proc fail {text} {
  puts "FAIL $::label $text"
  incr ::failures
}

proc compare {pin figure model routed {where ""}} {
  set line [format "%s %s %s: model %.2f ps, routed %.2f ps%s" $::label $pin $figure $model $routed \
    [expr {$where eq "" ? "" : " ($where)"}]]
  if {abs($model - $routed) > $::tolerance} {
    puts "FAIL $line"
    incr ::failures
  } else {
    puts "PASS $line"
  }
}

proc numbers {text} {
  set values {}
  foreach item [split $text ,] {
    set item [string trim $item]
    if {![string is double -strict $item]} {
      error "unparsed number '$item'"
    }
    lappend values $item
  }
  return $values
}

# Model: every timing group with its pin, related pin, type, sense and tables
proc read_model {path} {
  set file [open $path]
  set lines [split [read $file] \n]
  close $file
  if {![regexp {time_unit\s*:\s*"1ps"} [join [lrange $lines 0 40] \n]]} {
    error "no time unit of 1ps in the library header"
  }
  if {![regexp {capacitive_load_unit\s*\(1,\s*ff\)} [string tolower [join [lrange $lines 0 40] \n]]]} {
    error "no capacitive load unit of 1 fF in the library header"
  }
  set groups {}
  set group {}
  set pin ""
  set table ""
  foreach line $lines {
    set line [string trim $line]
    if {[regexp {^pin\("([^"]*)"\)} $line -> next] || $line eq "timing() \{"} {
      if {[dict size $group]} {
        lappend groups $group
      }
      set group {}
      if {$line eq "timing() \{"} {
        set group [dict create pin $pin]
      } else {
        set pin $next
      }
    } elseif {![dict size $group]} {
      continue
    } elseif {[regexp {^(related_pin|timing_type|timing_sense)\s*:\s*"?([^";]+)"?\s*;} $line -> key value]} {
      dict set group $key $value
    } elseif {[regexp {^(cell_rise|cell_fall|rise_constraint|fall_constraint|rise_transition|fall_transition)\s*\(} $line -> table]} {
    } elseif {[regexp {^index_1\s*\("([^"]*)"\)} $line -> text]} {
      dict set group $table.index [numbers $text]
    } elseif {[regexp {^values\s*\("([^"]*)"\)} $line -> text]} {
      dict set group $table [numbers $text]
    }
  }
  if {[dict size $group]} {
    lappend groups $group
  }
  if {![llength $groups]} {
    error "no timing groups"
  }
  return $groups
}

proc arc_of {group port type} {
  return [expr {[dict exists $group related_pin] && [dict get $group related_pin] eq $port
    && [dict exists $group timing_type] && [dict get $group timing_type] eq $type}]
}

proc model_figure {group table} {
  if {![dict exists $group $table]} {
    error "[dict get $group pin] [dict get $group timing_type] has no $table"
  }
  return [dict get $group $table]
}

# A table's index point nearest a load, and its value there
proc at_load {group table load} {
  set index [model_figure $group $table.index]
  set values [model_figure $group $table]
  if {[llength $index] != [llength $values]} {
    error "[dict get $group pin] $table has [llength $values] values for [llength $index] loads"
  }
  set best 0
  for {set i 1} {$i < [llength $index]} {incr i} {
    if {abs([lindex $index $i] - $load) < abs([lindex $index $best] - $load)} {
      set best $i
    }
  }
  return [list [lindex $index $best] [lindex $values $best]]
}

proc check_model {} {
  global design mode corner model

  set groups [read_model $model]

  # Routed level of the same mode and corner, timed as the writer times it:
  # the mode's SDC without drivers, loads and port delays, no derates
  read_db $::env(OUT)/6_final.odb
  read_libraries $corner
  set file [open constraints/$design.$mode.sdc]
  set text [string map [list "\\\n" " "] [read $file]]
  close $file
  set kept [lsearch -all -inline -not -regexp [split $text \n] {^\s*(set_driving_cell|set_load|set_input_delay|set_output_delay)\s}]
  set copy $::env(OUT)/handoff_check_${mode}_$corner.sdc
  set file [open $copy w]
  puts $file [join $kept \n]
  close $file
  read_spef $::env(OUT)/6_final.spef
  set ::clock_tree_built 1
  read_sdc $copy
  read_spef $::env(OUT)/6_final.spef
  unset_timing_derate
  sta::worst_slack_cmd max

  # Rising clock at the level's registers, those inside a partition at its
  # clock pin with the partition view's own clock-tree path added
  source $::env(FLOW_DIR)/clock_trees.tcl
  set partitions [env_list BLOCKS]
  set partition_trees [partition_clock_trees $corner]
  set tree {}
  foreach pin [sta::all_registers -clock_pins] {
    set cell [get_property [get_lib_cells -of_objects [get_cells -of_objects $pin]] name]
    if {$cell in $partitions} {
      set port [get_property $pin lib_pin_name]
      if {![dict exists $partition_trees $cell $port]} {
        error "no clock-tree path of $cell/$port in its view"
      }
    }
    set vertex [lindex [$pin vertices] 0]
    foreach side {min max} {
      set paths [$vertex path_iterator rise $side]
      while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ \S+ \S+ (\S+) \^ \(clock prop\)} [$path tag] -> clock]} {
          continue
        }
        set time [sta::time_sta_ui [expr {[$path arrival] - [[sta::find_clock $clock] time rise]}]]
        if {$cell in $partitions} {
          set time [expr {$time + [lindex [dict get $partition_trees $cell $port ${side}_clock_tree_path] 0]}]
        }
        if {![dict exists $tree $clock $side] || [tcl::mathfunc::$side $time [lindex [dict get $tree $clock $side] 0]] == $time} {
          dict set tree $clock $side [list $time [get_full_name $pin]]
        }
      }
      $paths finish
    }
  }

  foreach clock [all_clocks] {
    set name [get_name $clock]
    if {![get_property $clock is_propagated]} {
      fail "$name is not propagated in the routed session"
      continue
    }
    set port [get_full_name [lindex [get_property $clock sources] 0]]

    # Clock-tree paths
    foreach side {min max} {
      set found {}
      foreach group $groups {
        if {[dict get $group pin] eq $port && [dict exists $group timing_type]
            && [dict get $group timing_type] eq "${side}_clock_tree_path"
            && [dict exists $group timing_sense] && [dict get $group timing_sense] eq "positive_unate"} {
          lappend found $group
        }
      }
      if {[llength $found] != 1} {
        fail "$port ${side}_clock_tree_path: [llength $found] positive-unate groups in the model"
        continue
      }
      if {![dict exists $tree $name $side]} {
        fail "$port ${side}_clock_tree_path: no routed register arrival of $name"
        continue
      }
      lassign [dict get $tree $name $side] routed sink
      compare $port "${side}_clock_tree_path rise" [model_figure [lindex $found 0] cell_rise] $routed $sink
    }

    # Setup of the inputs with the greatest and the least rising setup on this clock
    set setups {}
    foreach group $groups {
      if {[arc_of $group $port setup_rising]} {
        lappend setups [list [model_figure $group rise_constraint] [dict get $group pin]]
      }
    }
    set setups [lsort -real -decreasing -index 0 $setups]
    if {[llength $setups] < 2} {
      fail "$port: [llength $setups] input setup arcs in the model, two wanted"
      set setups {}
    } else {
      set setups [list [lindex $setups 0] [lindex $setups end]]
    }
    foreach item $setups {
      lassign $item figure input
      set_input_delay 0 -clock $clock [get_ports $input]
      set ends [find_timing_paths -rise_from [get_ports $input] -to $clock -path_delay max]
      if {![llength $ends]} {
        fail "$input setup_rising $name: no routed path"
        continue
      }
      set end [lindex $ends 0]
      set routed [sta::time_sta_ui [expr {[$end data_arrival_time] - [$end target_clk_delay] + [$end margin]}]]
      compare $input "setup_rising $name rise" $figure $routed [get_full_name [$end pin]]
    }

    # Clock to output of the slowest and the fastest output, at the load point nearest 5 fF
    set outputs {}
    foreach group $groups {
      if {[arc_of $group $port rising_edge]} {
        lassign [at_load $group cell_rise 5.0] load figure
        lappend outputs [list $figure [dict get $group pin] $load]
      }
    }
    set outputs [lsort -real -decreasing -index 0 $outputs]
    if {[llength $outputs] < 2} {
      fail "$port: [llength $outputs] output arcs in the model, two wanted"
      set outputs {}
    } else {
      set outputs [list [lindex $outputs 0] [lindex $outputs end]]
    }
    foreach item $outputs {
      lassign $item figure output load
      set_load $load [get_ports $output]
      set_output_delay 0 -clock $clock [get_ports $output]
      set ends [find_timing_paths -rise_from $clock -rise_to [get_ports $output] -path_delay max]
      if {![llength $ends]} {
        fail "$output rising_edge $name: no routed path"
        continue
      }
      set routed [sta::time_sta_ui [[lindex $ends 0] data_arrival_time]]
      compare $output "rising_edge $name rise at $load fF" $figure $routed
    }
  }
}

if {[catch check_model message]} {
  fail "cannot be checked: $message"
}
if {$failures} {
  puts "handoff models: $label fails $failures figures"
  exit 1
}
puts "handoff models: $label passes"
