# Clock padding: the early parts of the register tree get buffers ahead of
# them, so that registers at ports sit near the mean arrival.
#
# At the top, the adc capture registers stand in the 10 um west strip, and
# the tree reaches them last, through its south branch and a wire repeater:
# their leaves are clocked about 50 ps after the top's mean, and the leaves
# of the lanes' east registers up to 55 ps before it. Sign-off holds a
# register at a port to within 5% of the period of the mean arrival. The
# tree builder gives no later leaf a shorter path, so the early ones are made
# later instead. A leaf is early when its registers arrive, on average, more
# than half a buffer's delay before the target, which is the latest leaf's
# mean less CLOCK_PAD_BELOW_PS. Each round puts one buffer ahead of the
# highest tree node all of whose leaves are early, so that a branch of early
# leaves takes one buffer, not one for each leaf: at the top, with the tree
# of the build of a9ddf0b, one buffer for each early leaf made 507 padding
# buffers in three rounds, and one for each such node 57, to the same mean
# arrival. The partitions' clock pins get as many buffers as the top's mean
# moved, so that the top stays balanced to their insertion delay.
#
# Sourced by cts.tcl after the tree. Times are in ps, the SDC's unit.

# Leaf nets: clock nets driven by a clock buffer whose loads are not buffers
proc pad_leaves {block} {
  set leaves {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver NULL
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        lappend loads $iterm
      }
    }
    if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]] || ![llength $loads]} {
      continue
    }
    set buffers [lmap iterm $loads {string match BUF* [[[$iterm getInst] getMaster] getName]}]
    if {[lsearch $buffers 0] < 0} {
      continue
    }
    if {[lsearch $buffers 1] >= 0} {
      # A net of the upper tree that also clocks registers: its registers
      # are a leaf of their own, which gets a buffer when early
      set loads [lmap iterm $loads is_buffer $buffers {expr {$is_buffer ? [continue] : $iterm}}]
      lappend leaves [list $net $driver $loads 1]
    } else {
      lappend leaves [list $net $driver $loads 0]
    }
  }
  return $leaves
}

# A new leaf buffer for the given loads of a net, at their centre
proc pad_split {block master net loads index} {
  set name clkpad_${index}_leaf[$net getId]
  set buffer [odb::dbInst_create $block $master $name]
  set leaf [odb::dbNet_create $block clknet_pad_${index}_leaf[$net getId]]
  $leaf setSigType CLOCK
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $leaf
  set xs {}
  set ys {}
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $leaf
    set box [[$iterm getInst] getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set x [expr {[::tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set y [expr {[::tcl::mathop::+ {*}$ys] / [llength $ys]}]
  $buffer setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $buffer setPlacementStatus PLACED
}

proc pad_arrival {iterm} {
  set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  if {$pin eq ""} {
    return ""
  }
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival eq "" || $arrival eq "INF"} {
    return ""
  }
  return $arrival
}

# The buffer that drives a tree node's input, or NULL
proc pad_parent {inst} {
  set net [[$inst findITerm A] getNet]
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        return [$iterm getInst]
      }
    }
  }
  return NULL
}

# One buffer between the driver's input net and the driver, beside it
proc pad_insert {block master driver index} {
  set input [$driver findITerm A]
  set parent [$input getNet]
  set name clkpad_${index}_[$driver getName]
  set buffer [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block clknet_pad_${index}_[$driver getName]]
  $net setSigType CLOCK
  $input disconnect
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $net
  $input connect $net
  set box [$driver getBBox]
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
}

set pad_below $::env(CLOCK_PAD_BELOW_PS)
set pad_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set pad_count 0
set pad_rounds 3
set pad_skip {u_register_port* u_reg_reset* u_dsp_reset_to_reg*}
for {set round 1} {$round <= $pad_rounds} {incr round} {
  estimate_parasitics -placement
  set register_leaves {}
  set block_leaves {}
  set held_leaves {}
  set all {}
  foreach leaf [pad_leaves $block] {
    lassign $leaf net driver loads mixed
    lappend held_leaves $driver
    set arrivals {}
    set blocks 0
    foreach iterm $loads {
      set inst [$iterm getInst]
      if {[[$inst getMaster] getType] eq "BLOCK" && ![string match fake* [[$inst getMaster] getName]]} {
        incr blocks
        continue
      }
      set skip 0
      foreach pattern $pad_skip {
        if {[string match $pattern [$inst getName]]} {
          set skip 1
        }
      }
      if {$skip} {
        continue
      }
      set arrival [pad_arrival $iterm]
      if {$arrival ne ""} {
        lappend arrivals $arrival
      }
    }
    if {$blocks} {
      if {!$mixed} {
        lappend block_leaves $driver
      }
    } elseif {[llength $arrivals]} {
      lappend register_leaves [list $driver [expr {[::tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] $mixed $net $loads]
      lappend all {*}$arrivals
    }
  }
  set mean [expr {[::tcl::mathop::+ {*}$all] / [llength $all]}]
  if {$round == 1} {
    set first_mean $mean
    set latest [tcl::mathfunc::max {*}[lmap leaf $register_leaves {lindex $leaf 1}]]
    set target [expr {$latest - $pad_below}]
    # about one BUFx12 with its short wire at the slow corner
    set stage 25.0
  }
  puts [format "clock pad round %d: %d leaves, register mean %.1f ps, spread %.1f to %.1f ps, target %.1f ps" $round \
    [llength $register_leaves] $mean [tcl::mathfunc::min {*}$all] [tcl::mathfunc::max {*}$all] $target]
  # A buffer goes ahead of the highest tree node all of whose leaves are
  # early: every tree node above a leaf that is not early, a partition's
  # clock pin, or registers left out of the mean, is held
  set held [dict create]
  set early {}
  foreach leaf $register_leaves {
    lassign $leaf driver leaf_mean mixed net loads
    if {$leaf_mean < $target - $stage / 2} {
      lappend early $leaf
      set held_leaves [lsearch -all -inline -not -exact $held_leaves $driver]
    }
  }
  foreach driver [lsort -unique $held_leaves] {
    for {set node $driver} {[is_buffer $node] && ![dict exists $held $node]} {set node [pad_parent $node]} {
      dict set held $node 1
    }
  }
  set nodes [dict create]
  set added 0
  foreach leaf $early {
    lassign $leaf driver leaf_mean mixed net loads
    if {[dict exists $held $driver]} {
      # Registers on a net of the upper tree whose other loads are not all early
      pad_split $block $pad_master $net $loads $round
      incr added
      continue
    }
    set node $driver
    while {[is_buffer [pad_parent $node]] && ![dict exists $held [pad_parent $node]]} {
      set node [pad_parent $node]
    }
    dict set nodes $node 1
  }
  foreach node [dict keys $nodes] {
    pad_insert $block $pad_master $node $round
    incr added
  }
  puts "clock pad round $round: [llength $early] early leaves, [dict size $nodes] tree nodes padded"
  # The partitions follow the top's mean, one buffer for each whole stage it moved
  set owed [expr {int(($mean - $first_mean) / $stage + 0.5)}]
  if {![info exists block_pads]} {
    set block_pads 0
  }
  if {$owed > $block_pads} {
    foreach driver [lsort -unique $block_leaves] {
      pad_insert $block $pad_master $driver b$round
      incr added
    }
    incr block_pads
  }
  incr pad_count $added
  puts "clock pad round $round: $added buffers"
  if {!$added} {
    break
  }
  global_connect
  detailed_placement
}
estimate_parasitics -placement
puts "clock pad: $pad_count buffers in all, $block_pads ahead of the partitions"
