# Shared by the OpenROAD stages
set_thread_count $::env(THREADS)

# The kit's Liberty has timing groups on output ports
suppress_message STA 1212

proc read_libraries {{corner SS}} {
  foreach lib $::env(LIBS_$corner) {
    read_liberty $lib
  }
  foreach lib $::env(MACRO_LIBS) {
    read_liberty $lib
  }
  foreach lib [block_libs $corner] {
    read_liberty $lib
  }
}

# Hardened partitions have one view per corner
proc block_libs {corner} {
  set libs {}
  foreach block [env_list BLOCKS] {
    lappend libs $::env(BLOCK_VIEWS)/$block$::env(BLOCK_SUBDIR)/${block}_$corner.lib
  }
  return $libs
}

proc read_physical {} {
  read_lef $::env(TECH_LEF)
  foreach lef $::env(SC_LEFS) {
    read_lef $lef
  }
  foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
  }
  foreach block [env_list BLOCKS] {
    read_lef $::env(BLOCK_VIEWS)/$block$::env(BLOCK_SUBDIR)/$block.lef
  }
}

proc env_list {name} {
  if {[info exists ::env($name)]} {
    return $::env($name)
  }
  return {}
}

proc load_stage {odb {corner SS}} {
  read_db $::env(OUT)/$odb
  read_libraries $corner
  read_sdc $::env(SDC)
  source $::env(SET_RC)
}

proc save_stage {odb} {
  write_db $::env(OUT)/$odb
}

# Masters with five or more signal pins get a site of padding each side
proc pad_wide_masters {} {
  set wide {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {![string match CORE* [$master getType]] || [$master getType] eq "CORE_WELLTAP"} {
        continue
      }
      set signals 0
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
          incr signals
        }
      }
      if {$signals >= 5} {
        lappend wide [$master getName]
      }
    }
  }
  set_placement_padding -masters $wide -left 1 -right 1
  return [llength $wide]
}

# Instances of a master, found by query
proc instances_of {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [[$inst getMaster] getName]]} {
      lappend found [list [$inst getName] $inst]
    }
  }
  return [lmap pair [lsort -dictionary -index 0 $found] {lindex $pair 1}]
}

proc um {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc microns {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# Cells, taps and macros over the core, as sign-off counts them
proc utilization {} {
  set block [ord::get_db_block]
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set type [$master getType]
    set counted 0
    if {[string match BLOCK* $type] || $type eq "CORE_WELLTAP"} {
      set counted 1
    } elseif {[string match CORE* $type]} {
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
          set counted 1
          break
        }
      }
    }
    if {$counted} {
      set box [$inst getBBox]
      set area [expr {$area + [microns [$box getDX]] * [microns [$box getDY]]}]
    }
  }
  set core [$block getCoreArea]
  return [expr {100.0 * $area / ([microns [$core dx]] * [microns [$core dy]])}]
}

# Cells by unit: the first level of hierarchy, and the second inside it
proc report_cells_by_unit {file} {
  set cells [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![string match CORE* [$master getType]] || [$master getType] eq "CORE_WELLTAP"} {
      continue
    }
    set path [split [string map {\\ {}} [$inst getName]] /]
    set keys [list [expr {[llength $path] > 1 ? [lindex $path 0] : "(top)"}]]
    if {[llength $path] > 2} {
      lappend keys [join [lrange $path 0 1] /]
    }
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    set flop [string match *DF* [$master getName]]
    foreach key $keys {
      dict update cells $key entry {
        if {![info exists entry]} {
          set entry {0 0 0.0}
        }
        lassign $entry count flops sum
        set entry [list [incr count] [expr {$flops + $flop}] [expr {$sum + $area}]]
      }
    }
  }
  set out [open $file w]
  puts $out [format "%-48s %8s %7s %10s" unit cells flops area_um2]
  foreach key [lsort -dictionary [dict keys $cells]] {
    lassign [dict get $cells $key] count flops area
    puts $out [format "%-48s %8d %7d %10.1f" $key $count $flops $area]
  }
  close $out
}

# Drop one layer from a LEF's obstructions
proc strip_obstruction {lef layer} {
  set file [open $lef]
  set lines [split [read $file] \n]
  close $file
  set kept {}
  set inside 0
  set skip 0
  foreach line $lines {
    if {[regexp {^\s*OBS\s*$} $line]} {
      set inside 1
    } elseif {$inside && [regexp {^\s*END\s*$} $line]} {
      set inside 0
      set skip 0
    } elseif {$inside && [regexp {^\s*LAYER\s+(\S+)} $line -> name]} {
      set skip [expr {$name eq $layer}]
    }
    if {!$skip} {
      lappend kept $line
    }
  }
  set file [open $lef w]
  puts -nonewline $file [join $kept \n]
  close $file
}

# The level's own repair_design options (REPAIR_DESIGN_ARGS). At the top, a
# 149 um net between two placement repair buffers in the margin north of the
# partitions read 435 ps of slew at sign-off against 320: the routed wire came
# out slower than the global route's estimate, so the top repairs with a
# margin and a bound on wire length.
proc repair_design_args {} {
  if {[info exists ::env(REPAIR_DESIGN_ARGS)]} {
    return $::env(REPAIR_DESIGN_ARGS)
  }
  return {}
}

# The level's hold margin in ps (HOLD_MARGIN_PS, 5 unless set). 5 ps covers
# the partition's hold reading worse in flat timing than alone. At the top,
# flat timing read -2.3 ps of hold into u_bridge/coef_rdata_q from the
# partition where the top's own repair, on the partition's Liberty, had left
# +5 ps, so the top repairs to 12 ps.
proc hold_margin {} {
  if {[info exists ::env(HOLD_MARGIN_PS)] && $::env(HOLD_MARGIN_PS) ne ""} {
    return $::env(HOLD_MARGIN_PS)
  }
  return 5
}

# Trunk nets, as the rule report counts them: reached from a clock port
# through buffers, inverters, delay cells and clock gates, driving only such
# cells or the clock pins of hardened blocks
proc trunk_nets {} {
  set block [ord::get_db_block]
  set queue {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] eq "INPUT" && [string match clk* [$bterm getName]] && [$bterm getNet] ne "NULL"} {
      lappend queue [$bterm getNet]
    }
  }
  set trunks {}
  set seen {}
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    set trunk 1
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[regexp {^(BUF|INV|HB|ICG)} [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] in {A CLK}} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend queue [$out getNet]
          }
        }
      } elseif {![[$inst getMaster] isBlock] || ![string match clk* [[$iterm getMTerm] getName]]} {
        set trunk 0
      }
    }
    if {$trunk} {
      lappend trunks $net
    }
  }
  return $trunks
}

# A kit cell of the slow corner's library: with each corner's libraries
# loaded, a bare name matches a cell in each of them
proc slow_lib_cell {name} {
  set cells [get_lib_cells -quiet *_SS_*/$name]
  if {![llength $cells]} {
    set cells [get_lib_cells $name]
  }
  return [lindex $cells 0]
}
