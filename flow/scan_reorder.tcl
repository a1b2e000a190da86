# Scan chains reordered by clock leaf, once the tree is built.
# Stitched by location before the tree, a chain crosses from one leaf net to
# another at most of its hops: at the channel's tree stage of release 1.3,
# 973 of the 1,484 hold endpoints below the margin at FF were shift paths,
# none of them within one leaf (runs/hold_account_1.rst). Each chain keeps
# its flops, its first and its last flop; the flops of one leaf net follow
# each other, in the order of their first place on the old chain and in
# nearest-neighbour order within the leaf, so that a chain leaves each leaf
# net once. Buffers that drove only the old scan inputs are removed. Needs
# flow/scan_stitch.tcl's chains (SCAN_CHAINS).

# Loads of a net through buffers: SI pins and output ports
proc scan_loads {net} {
  set found {}
  set queue [list $net]
  set seen {}
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {$net in $seen} {
      continue
    }
    lappend seen $net
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend found $bterm
      }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set cell [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend found $iterm
      } elseif {[string match BUF* [[$cell getMaster] getName]]} {
        lappend queue [[$cell findITerm Y] getNet]
      }
    }
  }
  return $found
}

# A chain's flops from its scan input
proc scan_chain_flops {chain} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm scan_in\[$chain\]]
  if {$bterm eq "NULL"} {
    error "scan_reorder: no port scan_in\[$chain\]"
  }
  set flops {}
  set net [$bterm getNet]
  while {$net ne "NULL"} {
    set pins [lsearch -all -inline -glob [lmap load [scan_loads $net] {expr {[string match *dbITerm* $load] ? $load : ""}}] _*]
    if {[llength $pins] == 0} {
      break
    }
    if {[llength $pins] > 1} {
      error "scan_reorder: chain $chain forks after [llength $flops] flops"
    }
    set flop [[lindex $pins 0] getInst]
    lappend flops $flop
    if {[llength $flops] > 100000} {
      error "scan_reorder: chain $chain does not end"
    }
    set net [[$flop findITerm QN] getNet]
  }
  return $flops
}

# Buffers left without a load go, and so do the nets they drove
proc remove_unloaded_buffers {nets} {
  set removed 0
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      if {[llength [$net getBTerms]]} {
        continue
      }
      set loads 0
      set drivers {}
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          lappend drivers [$iterm getInst]
        } else {
          incr loads
        }
      }
      if {$loads || [llength $drivers] != 1} {
        continue
      }
      set inst [lindex $drivers 0]
      if {![string match BUF* [[$inst getMaster] getName]]} {
        continue
      }
      set input [[$inst findITerm A] getNet]
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      incr removed
      if {$input ne "NULL"} {
        lappend next $input
      }
    }
    set nets $next
  }
  return $removed
}

# A leaf's flops in nearest-neighbour order from the flop ahead of them;
# with an end flop given, the walk starts from the member farthest from it
proc scan_nearest_path {from members {end ""}} {
  set points [dict create]
  foreach flop $members {
    dict set points $flop [$flop getLocation]
  }
  lassign [$from getLocation] x y
  if {$end ne ""} {
    lassign [$end getLocation] ex ey
    set best -1
    dict for {flop point} $points {
      set distance [expr {abs([lindex $point 0] - $ex) + abs([lindex $point 1] - $ey)}]
      if {$distance > $best} {
        set best $distance
        set start $flop
      }
    }
    set path [list $start]
    lassign [dict get $points $start] x y
    dict unset points $start
  } else {
    set path {}
  }
  while {[dict size $points]} {
    set best -1
    dict for {flop point} $points {
      set distance [expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}]
      if {$best < 0 || $distance < $best} {
        set best $distance
        set next $flop
      }
    }
    lappend path $next
    lassign [dict get $points $next] x y
    dict unset points $next
  }
  return $path
}

proc scan_leaf {flop} {
  set net [[$flop findITerm CLK] getNet]
  return [expr {$net eq "NULL" ? "" : [$net getName]}]
}

proc scan_reorder {} {
  set block [ord::get_db_block]
  set total_before 0
  set total_after 0
  set removed 0
  foreach entry [split $::env(SCAN_CHAINS)] {
    lassign [split $entry :] clock numbers
    foreach chain [split $numbers ,] {
      set flops [scan_chain_flops $chain]
      if {[llength $flops] < 3} {
        continue
      }
      set first [lindex $flops 0]
      set last [lindex $flops end]
      set groups [dict create]
      foreach flop [lrange $flops 1 end-1] {
        dict lappend groups [scan_leaf $flop] $flop
      }
      # The last flop's leaf goes last, with the last flop at its end
      set last_leaf [scan_leaf $last]
      set order [list $first]
      dict for {leaf members} $groups {
        if {$leaf ne $last_leaf} {
          lappend order {*}[scan_nearest_path [lindex $order end] $members]
        }
      }
      if {[dict exists $groups $last_leaf]} {
        lappend order {*}[scan_nearest_path [lindex $order end] [dict get $groups $last_leaf] $last]
      }
      lappend order $last
      if {[llength $order] != [llength $flops]} {
        error "scan_reorder: chain $chain lost flops"
      }
      set before 0
      set after 0
      for {set i 1} {$i < [llength $flops]} {incr i} {
        if {[scan_leaf [lindex $flops $i]] ne [scan_leaf [lindex $flops [expr {$i - 1}]]]} {
          incr before
        }
        if {[scan_leaf [lindex $order $i]] ne [scan_leaf [lindex $order [expr {$i - 1}]]]} {
          incr after
        }
      }
      # Each SI after the first to the QN of the flop ahead of it
      set old_nets {}
      for {set i 1} {$i < [llength $order]} {incr i} {
        set si [[lindex $order $i] findITerm SI]
        set qn [[lindex $order [expr {$i - 1}]] findITerm QN]
        set previous [$qn getNet]
        if {$previous eq "NULL"} {
          error "scan_reorder: [[lindex $order [expr {$i - 1}]] getName] has no QN net"
        }
        set old [$si getNet]
        if {$old ne $previous} {
          $si disconnect
          $si connect $previous
          if {$old ne "NULL"} {
            lappend old_nets $old
          }
        }
      }
      incr removed [remove_unloaded_buffers [lsort -unique $old_nets]]
      set check [scan_chain_flops $chain]
      if {$check ne $order} {
        error "scan_reorder: chain $chain traces [llength $check] flops after the reorder, not the [llength $order] set"
      }
      puts "scan chain $chain: [llength $order] flops, leaf changes $before before and $after after"
      incr total_before $before
      incr total_after $after
    }
  }
  puts "scan reorder: leaf changes along the chains $total_before before, $total_after after; $removed buffers removed"
}
