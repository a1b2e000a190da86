# Scan stitching by location, after global placement.
# SCAN_CHAINS gives each clock its chain numbers (clk_dsp:0,1,2,3). The flops
# of a clock are split into bands of equal count, one per chain, and each chain
# runs away from the scan ports along one half of its band and back along the
# other, so it starts and ends near them. SCAN_PORT_SIDE gives the ports' edge:
# west (the default) gives horizontal bands, south upright ones.
set block [ord::get_db_block]

# Clock port behind a clock pin, through clock gates and buffers
proc clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 16} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver NULL
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver $pin
      }
    }
    if {$driver eq "NULL"} {
      return {}
    }
    set inst [$driver getInst]
    set next NULL
    foreach input {CLK A} {
      set term [$inst findITerm $input]
      if {$term ne "NULL"} {
        set next $term
        break
      }
    }
    if {$next eq "NULL"} {
      return {}
    }
    set net [$next getNet]
  }
  return {}
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  return $bterm
}

# The constant that held a scan output goes when nothing else reads it
proc remove_dangling {net} {
  set loads 0
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads == 0 && [llength [$net getBTerms]] == 0} {
    foreach inst $drivers {
      if {[string match TIE* [[$inst getMaster] getName]]} {
        odb::dbInst_destroy $inst
      }
    }
    odb::dbNet_destroy $net
  }
}

# Scan flops by clock
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  set root [clock_root [$inst findITerm CLK]]
  if {$root eq ""} {
    error "no clock port found behind [$inst getName]"
  }
  lappend flops($root) $inst
}

set not_last [env_list SCAN_NOT_LAST]
set port_side [expr {[llength [env_list SCAN_PORT_SIDE]] ? $::env(SCAN_PORT_SIDE) : "west"}]
foreach entry [split $::env(SCAN_CHAINS)] {
  lassign [split $entry :] clock numbers
  set chains [split $numbers ,]
  if {![info exists flops($clock)]} {
    error "no scan flops on $clock"
  }
  set members $flops($clock)
  unset flops($clock)

  # Bands of equal count across the side of the scan ports: horizontal bands
  # for ports on the west edge, upright ones for ports on the south edge.
  # Each entry is {inst across along}, where "along" runs away from the ports.
  if {$port_side eq "south"} {
    set entries [lmap inst $members {list $inst {*}[center $inst]}]
  } else {
    set entries [lmap inst $members {list $inst {*}[lreverse [center $inst]]}]
  }
  set by_band [lsort -integer -index 1 $entries]
  set count [llength $by_band]
  set per [expr {int(ceil(double($count) / [llength $chains]))}]
  for {set index 0} {$index < [llength $chains]} {incr index} {
    set chain [lindex $chains $index]
    set band [lrange $by_band [expr {$index * $per}] [expr {($index + 1) * $per - 1}]]
    set half [expr {[llength $band] / 2}]
    set out [lsort -integer -increasing -index 2 [lrange $band 0 [expr {$half - 1}]]]
    set back [lsort -integer -decreasing -index 2 [lrange $band $half end]]
    set order [lmap item [concat $out $back] {lindex $item 0}]

    # A chain never ends on a synchronizer's first stage
    if {[llength $not_last] && [regexp $not_last [[lindex $order end] getName]]} {
      for {set at [expr {[llength $order] - 2}]} {$at >= 0} {incr at -1} {
        if {![regexp $not_last [[lindex $order $at] getName]]} {
          break
        }
      }
      if {$at < 0} {
        error "chain $chain has only synchronizer first stages"
      }
      set order [concat [lreplace $order $at $at] [list [lindex $order $at]]]
    }

    # scan_in to the first flop, each QN to the next SI, the last QN to scan_out
    set scan_in [port_net scan_in\[$chain\]]
    set in_net [$scan_in getNet]
    if {$in_net eq "NULL"} {
      set in_net [odb::dbNet_create $block scan_in_$chain]
      $scan_in connect $in_net
    }
    set previous $in_net
    foreach inst $order {
      [$inst findITerm SI] connect $previous
      set qn [$inst findITerm QN]
      set previous [$qn getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block [$inst getName]_scan_qn]
        $qn connect $previous
      }
    }
    set scan_out [port_net scan_out\[$chain\]]
    set old [$scan_out getNet]
    $scan_out disconnect
    $scan_out connect $previous
    if {$old ne "NULL"} {
      remove_dangling $old
    }
    puts "scan chain $chain: $clock, [llength $order] flops, [[lindex $order 0] getName] to [[lindex $order end] getName]"
  }
}
if {[array size flops]} {
  error "scan flops on clocks with no chain: [array names flops]"
}
