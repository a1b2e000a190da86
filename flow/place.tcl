# Placement: global, scan stitching, electrical repair, detailed
source $::env(FLOW_DIR)/load.tcl
load_stage 2_3_pdn.odb

set_dont_use $::env(DONT_USE)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# One tie cell per load, placed by the global placer
repair_tie_fanout -separation 0 [get_lib_pins */[lindex $::env(TIE_LO) 0]/[lindex $::env(TIE_LO) 1]]
repair_tie_fanout -separation 0 [get_lib_pins */[lindex $::env(TIE_HI) 0]/[lindex $::env(TIE_HI) 1]]

# One tie cell of each kind per SRAM. The write masks are tied high, and
# with a tie cell each they took 266 cells in the channel and 512 at the top
set shared_ties 0
foreach macro [instances_of fake*] {
  set kept [dict create]
  foreach iterm [$macro getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    set driver NULL
    set loads 0
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver [$pin getInst]
      } else {
        incr loads
      }
    }
    if {$driver eq "NULL" || $loads != 1 || [llength [$net getBTerms]] || ![string match TIE* [[$driver getMaster] getName]]} {
      continue
    }
    set kind [[$driver getMaster] getName]
    if {![dict exists $kept $kind]} {
      dict set kept $kind $net
      continue
    }
    $iterm disconnect
    $iterm connect [dict get $kept $kind]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    incr shared_ties
  }
}
puts "tie cells removed, one kept per SRAM: $shared_ties"
puts [format "utilization at the start of placement: %.2f%%" [utilization]]

global_placement -density $::env(PLACE_DENSITY) -timing_driven -routability_driven

# Registers that start a long crossing at their far end. The global placer
# keeps them beside their single driver, so they are moved to the middle of
# the registers they feed, with the buffers and inverters that follow them
# alone, and the wire falls before them.
proc fed_registers {inst} {
  set found {}
  set seen [list $inst]
  set front [list $inst]
  for {set depth 0} {$depth < 8 && [llength $front]} {incr depth} {
    set next {}
    foreach cell $front {
      foreach iterm [$cell getITerms] {
        set net [$iterm getNet]
        if {![$iterm isOutputSignal] || $net eq "NULL"} {
          continue
        }
        foreach load [$net getITerms] {
          set other [$load getInst]
          if {![$load isInputSignal] || $other in $seen} {
            continue
          }
          lappend seen $other
          if {[[$other getMaster] findMTerm CLK] ne "NULL"} {
            lappend found $other
          } else {
            lappend next $other
          }
        }
      }
    }
    set front $next
  }
  return $found
}

set moved 0
foreach pattern [env_list PULL_TO_LOADS] {
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match $pattern [$inst getName]]} {
      continue
    }
    set registers [fed_registers $inst]
    if {![llength $registers]} {
      continue
    }
    set sum_x 0.0
    set sum_y 0.0
    foreach register $registers {
      set box [$register getBBox]
      set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
      set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
    }
    set x [expr {round($sum_x / [llength $registers])}]
    set y [expr {round($sum_y / [llength $registers])}]
    set cell $inst
    while {$cell ne ""} {
      $cell setLocation $x $y
      incr moved
      set loads {}
      foreach iterm [$cell getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
          foreach load [[$iterm getNet] getITerms] {
            if {[$load isInputSignal]} {
              lappend loads [$load getInst]
            }
          }
        }
      }
      set cell {}
      if {[llength $loads] == 1 && [regexp {^(BUF|INV)} [[[lindex $loads 0] getMaster] getName]]} {
        set cell [lindex $loads 0]
      }
    }
  }
}
puts "moved to the registers they feed: $moved cells"
save_stage 3_1_global_place.odb

source $::env(FLOW_DIR)/scan_stitch.tcl
save_stage 3_2_scan_stitch.odb

estimate_parasitics -placement
buffer_ports
repair_design {*}[repair_design_args]
save_stage 3_3_repair.odb

# Buffers on nets across the top's partitions land over them, and the
# nearest free rows can be a strip away (displacement in microns)
puts "padded masters: [pad_wide_masters]"
detailed_placement -max_displacement {110 60}
optimize_mirroring
check_placement -verbose

# Ties and buffers added here reach the supply nets too
global_connect
save_stage 3_4_placed.odb

