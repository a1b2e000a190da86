# Usage: [POWER_MW=mW] [TOP_ODB=odb CHANNEL_ODB=odb] openroad -exit scripts/strap_drop.tcl
# Estimated drop from the top's M9 straps to the partitions' M6 straps: through
# each via stack (V6 to V8, the database's cut resistances, cuts in parallel),
# and along the strap between two stacks, with the partition's current drawn
# evenly along its straps. The partition's own sign-off feeds every M6 strap
# along its whole length. The top's puts a partition's whole current on one
# node at the middle of each M6 pin (OpenROAD's analysis takes a macro so), so
# neither level sees this drop as the partition draws it; this estimate stands
# in for the top's drop at the partitions.
set top_odb [expr {[info exists ::env(TOP_ODB)] ? $::env(TOP_ODB) : "build/flow/bwl_top/3_4_placed.odb"}]
set channel_odb [expr {[info exists ::env(CHANNEL_ODB)] ? $::env(CHANNEL_ODB) : "build/flow/bwl_channel/3_4_placed.odb"}]
set report build/signoff/bwl_channel/report.json
set supply 0.7
set share_pct 0.5

proc fail {reason} {
  puts "FAIL: $reason"
  exit 1
}

foreach file [list $top_odb $channel_odb] {
  if {![file readable $file]} {
    fail "cannot read $file"
  }
}

# Partition power: given, from the partition's sign-off report, or estimated
# here at TT with default activity plus the assumed memory power
if {[info exists ::env(POWER_MW)]} {
  set power_mw $::env(POWER_MW)
  set source "given"
} elseif {[file readable $report]} {
  set file [open $report]
  set text [read $file]
  close $file
  if {![regexp {"power_mw":\s*([0-9.eE+-]+)} $text -> power_mw]} {
    fail "no power_mw in $report"
  }
  set source "sign-off report"
} else {
  read_db $channel_odb
  set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
  foreach lib [glob $lib_dir/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE,SEQ}_{LVT,RVT,SLVT}_TT_nldm_*.lib*] {
    read_liberty $lib
  }
  set memory_mw 0.0
  foreach {macro mw} {fakeregfile_64x64 1.5 fakeregfile_32x46 1.5 fakeram7_128x64 2.0} {
    read_liberty $lib_dir/$macro.lib
    foreach inst [[ord::get_db_block] getInsts] {
      if {[[$inst getMaster] getName] eq $macro} {
        set memory_mw [expr {$memory_mw + $mw}]
      }
    }
  }
  read_sdc constraints/bwl_channel.func.sdc
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  estimate_parasitics -placement
  set cells_mw [expr {[lindex [sta::design_power [sta::cmd_scene]] 3] * 1e3}]
  set power_mw [expr {$cells_mw + $memory_mw}]
  set source [format "estimated: cells %.1f mW at default activity, memories %.1f mW assumed" $cells_mw $memory_mw]
}
puts [format "partition power %.1f mW (%s)" $power_mw $source]

# Straps and via stacks, from the top's database
set top [odb::dbDatabase_create]
odb::read_db $top $top_odb
set block [[$top getChip] getBlock]
set dbu [$block getDbUnitsPerMicron]
set layer [[$top getTech] findLayer M6]
set sheet [$layer getResistance]

set worst 0.0
set worst_at {}
puts [format "%-11s %-4s %6s %9s %9s %9s %10s %9s" partition net straps "feeds" "gap (um)" "end (um)" "stack (mV)" "drop (mV)"]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "bwl_channel"} {
    continue
  }
  foreach net_name {VDD VSS} {
    set straps {}
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getName] ne $net_name} {
        continue
      }
      foreach geometry [$iterm getGeometries] {
        lassign $geometry pin_layer box
        if {[$pin_layer getName] eq "M6"} {
          lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
    if {![llength $straps]} {
      fail "[$inst getName] has no M6 $net_name straps"
    }

    # Landings of the via stacks on each strap, and each stack's resistance
    # from its cuts on V6, V7 and V8 (the cut layers' own resistance, cuts in
    # parallel)
    set landings [dict create]
    set stack_ohms [dict create]
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia]} {
          continue
        }
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        set bottom [[$via getBottomLayer] getName]
        if {$bottom in {M6 M7 M8}} {
          set cuts 0
          set cut_ohms 0.0
          foreach shape [$via getBoxes] {
            set cut_layer [$shape getTechLayer]
            if {$cut_layer ne "NULL" && [$cut_layer getType] eq "CUT"} {
              incr cuts
              set cut_ohms [$cut_layer getResistance]
            }
          }
          if {!$cuts || $cut_ohms <= 0} {
            fail "via [$via getName] has no cut with a resistance"
          }
          dict lappend stack_ohms [expr {([$box xMin] + [$box xMax]) / 2}] \
            [list [expr {([$box yMin] + [$box yMax]) / 2}] $bottom [expr {$cut_ohms / $cuts}]]
        }
        if {$bottom ne "M6"} {
          continue
        }
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        foreach strap $straps {
          lassign $strap x1 y1 x2 y2
          if {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} {
            dict lappend landings $strap $x
          }
        }
      }
    }

    # Uniform load along each strap: between two feeds the drop peaks at
    # i r s^2 / 8, beyond the last feed at i r e^2 / 2
    set current [expr {$power_mw * 1e-3 / $supply / [llength $straps]}]
    set drop_max 0.0
    set stack_max 0.0
    set gap_max 0.0
    set end_max 0.0
    set feeds 0
    foreach strap $straps {
      lassign $strap x1 y1 x2 y2
      set length [expr {double($x2 - $x1) / $dbu}]
      set width [expr {double($y2 - $y1) / $dbu}]
      set per_um [expr {$current / $length}]
      set ohm_per_um [expr {$sheet / $width}]
      if {![dict exists $landings $strap]} {
        fail "[$inst getName] $net_name strap at y [expr {double($y1) / $dbu}] has no via stack"
      }
      set xs [lsort -integer -unique [dict get $landings $strap]]
      incr feeds [llength $xs]
      set ends [list [expr {double([lindex $xs 0] - $x1) / $dbu}] [expr {double($x2 - [lindex $xs end]) / $dbu}]]
      set gap 0.0
      for {set k 1} {$k < [llength $xs]} {incr k} {
        set gap [expr {max($gap, double([lindex $xs $k] - [lindex $xs $k-1]) / $dbu)}]
      }
      set end [tcl::mathfunc::max {*}$ends]
      set drop [expr {max($per_um * $ohm_per_um * $gap * $gap / 8, $per_um * $ohm_per_um * $end * $end / 2)}]
      # Each stack carries the load of its share of the strap, fed at M9
      set y_mid [expr {($y1 + $y2) / 2}]
      set share [expr {$current / [llength $xs]}]
      foreach x $xs {
        set levels [dict create]
        if {[dict exists $stack_ohms $x]} {
          foreach entry [dict get $stack_ohms $x] {
            lassign $entry sy level level_ohms
            if {$sy >= $y1 && $sy <= $y2} {
              dict set levels $level $level_ohms
            }
          }
        }
        set ohms [::tcl::mathop::+ 0.0 {*}[dict values $levels]]
        set levels [dict size $levels]
        if {$levels < 3} {
          fail "[$inst getName] $net_name stack at x [expr {double($x) / $dbu}] on the strap at y [expr {double($y1) / $dbu}] has $levels of its 3 via levels"
        }
        set stack_max [expr {max($stack_max, $share * $ohms)}]
      }
      set drop_max [expr {max($drop_max, $drop)}]
      set gap_max [expr {max($gap_max, $gap)}]
      set end_max [expr {max($end_max, $end)}]
    }
    set drop_max [expr {$drop_max + $stack_max}]
    puts [format "%-11s %-4s %6d %9d %9.1f %9.1f %10.3f %9.3f" [$inst getName] $net_name [llength $straps] $feeds $gap_max $end_max [expr {$stack_max * 1e3}] [expr {$drop_max * 1e3}]]
    if {$drop_max > $worst} {
      set worst $drop_max
      set worst_at "[$inst getName] $net_name"
    }
  }
}
if {$worst_at eq ""} {
  fail "no partitions in $top_odb"
}

set pct [expr {100.0 * $worst / $supply}]
puts [format "worst strap drop %.3f mV, %.3f%% of %.2f V at %s (estimate), limit %.1f%%" [expr {$worst * 1e3}] $pct $supply $worst_at $share_pct]
if {$pct > $share_pct} {
  fail "strap drop over the partition's share"
}
puts "PASS: strap drop"
