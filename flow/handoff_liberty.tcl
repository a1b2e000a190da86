# Timing model of the finished level for one mode and one corner. Every corner
# needs a session of its own, since with several loaded the fast view gets the
# slow clock-to-output.
source $::env(FLOW_DIR)/load.tcl
set design $::env(DESIGN)
set mode $::env(MODE)
set corner $::env(CORNER)

read_db $::env(OUT)/6_final.odb
read_libraries $corner

# write_timing_model adds the driving cell's delay to every arc, so the model
# comes from the mode's SDC without set_driving_cell
set file [open constraints/$design.$mode.sdc]
set text [string map [list "\\\n" " "] [read $file]]
close $file
set kept [lsearch -all -inline -not -regexp [split $text \n] {^\s*set_driving_cell\s}]
set copy $::env(OUT)/handoff_${mode}_$corner.sdc
set file [open $copy w]
puts $file [join $kept \n]
close $file

# The SDC picks its reference register from the extracted tree, and its
# loads need the SPEF read again after it
read_spef $::env(OUT)/6_final.spef
set ::clock_tree_built 1
read_sdc $copy
read_spef $::env(OUT)/6_final.spef

set name ${design}_${mode}_$corner
file mkdir $::env(HANDOFF)
set lib $::env(HANDOFF)/$name.lib
write_timing_model -library_name $name $lib

# Clock-tree paths to every register of the level, underated like the rest
# of the model. write_timing_model takes a partition's clock pin for a sink
# and leaves out the partition's own tree, so each partition pin counts with
# its view's clock-tree path added (flow/clock_trees.tcl).
source $::env(FLOW_DIR)/clock_trees.tcl
unset_timing_derate
sta::worst_slack_cmd max
set partitions [env_list BLOCKS]
set partition_trees [partition_clock_trees $corner]
set tree {}
foreach pin [sta::all_registers -clock_pins] {
  set cell [get_property [get_lib_cells -of_objects [get_cells -of_objects $pin]] name]
  set inside {}
  if {$cell in $partitions} {
    set inside [dict get $partition_trees $cell [get_property $pin lib_pin_name]]
  }
  set vertex [lindex [$pin vertices] 0]
  foreach end {rise fall} {
    foreach side {min max} {
      set paths [$vertex path_iterator $end $side]
      while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock prop\)} [$path tag] -> clock mark]} {
          continue
        }
        set source [expr {$mark eq "^" ? "rise" : "fall"}]
        set sense [expr {$source eq $end ? "positive_unate" : "negative_unate"}]
        set port [get_full_name [lindex [get_property [get_clocks $clock] sources] 0]]
        set key [list $port ${side}_clock_tree_path $sense cell_$end]
        set time [sta::time_sta_ui [expr {[$path arrival] - [[sta::find_clock $clock] time $source]}]]
        if {$inside ne ""} {
          set time [expr {$time + [lindex [dict get $inside ${side}_clock_tree_path] [expr {$end eq "rise" ? 0 : 1}]]}]
        }
        if {![dict exists $tree $key] || [tcl::mathfunc::$side $time [dict get $tree $key]] == $time} {
          dict set tree $key $time
        }
      }
      $paths finish
    }
  }
}

# Rewrite the figures in place
set file [open $lib]
set lines [split [read $file] \n]
close $file
set pin ""
set type ""
set sense ""
set table ""
set replaced 0
set written {}
foreach line $lines {
  if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin] || [regexp {^\s*timing\(\)} $line]} {
    set type ""
    set sense ""
  }
  regexp {^\s*timing_type\s*:\s*(\S+);} $line -> type
  regexp {^\s*timing_sense\s*:\s*(\S+);} $line -> sense
  regexp {^\s*(cell_rise|cell_fall)\(} $line -> table
  if {[string match *_clock_tree_path $type] && [regexp {^(\s*values\(")[^"]*("\);)} $line -> head tail]} {
    set key [list $pin $type $sense $table]
    if {![dict exists $tree $key]} {
      error "handoff: no register arrival for $key"
    }
    puts "handoff: $key [lindex [regexp -inline {"([^"]*)"} $line] 1] -> [format %.5f [dict get $tree $key]]"
    set line $head[format %.5f [dict get $tree $key]]$tail
    incr replaced
  }
  lappend written $line
}
if {!$replaced} {
  error "handoff: $lib has no clock-tree path"
}
set file [open $lib w]
puts -nonewline $file [join $written \n]
close $file
puts "handoff: wrote $lib, $replaced clock-tree figures from the registers"
