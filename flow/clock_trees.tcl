# Each partition's own clock-tree paths from its view of one corner, as
# {cell {pin {min_clock_tree_path {rise fall} max_clock_tree_path {rise fall}}}}
proc partition_clock_trees {corner} {
  set trees {}
  foreach block [env_list BLOCKS] lib [block_libs $corner] {
    set file [open $lib]
    set text [read $file]
    close $file
    set pin ""
    set type ""
    set rise ""
    foreach line [split $text \n] {
      regexp {^\s*pin\("([^"]+)"\)} $line -> pin
      if {[regexp {^\s*timing_type\s*:\s*(\S+)\s*;} $line -> type]} {
        set table ""
        set rise ""
      }
      regexp {^\s*(cell_rise|cell_fall)\(} $line -> table
      if {[string match *_clock_tree_path $type] && [regexp {^\s*values\("([-0-9.eE]+)"\)} $line -> value]} {
        if {$table eq "cell_rise"} {
          set rise $value
        } elseif {$table eq "cell_fall" && $rise ne ""} {
          dict set trees $block $pin $type [list $rise $value]
          set type ""
        }
      }
    }
    if {![dict exists $trees $block]} {
      error "partition clock trees: $lib has no clock-tree path"
    }
    dict for {pin types} [dict get $trees $block] {
      foreach type {min_clock_tree_path max_clock_tree_path} {
        if {![dict exists $types $type]} {
          error "partition clock trees: $lib has no $type for $pin"
        }
      }
    }
  }
  return $trees
}

