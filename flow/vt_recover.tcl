# Threshold recovery on the routed database: cells with setup slack to spare
# move to a slower flavour (SLVT to LVT to RVT). The kit's flavours of a cell
# share its outline and pins and differ only in the implant layers, so the
# swap changes no wire and the extracted parasitics stay valid. A slower cell
# only adds delay, so hold slack can only grow on the paths through it; the
# clock tree, the clock gates, the delay cells and every cell with a pin on a
# clock net (the registers among them) are left alone. Returns each swap as
# an instance name and its new master.
#
# Candidates take RVT in rounds by their setup slack, and a swap whose pins
# then read below the guard, at any corner loaded, is taken back. Needs the corners, the SDC and the
# parasitics loaded; times in the SDC's unit (ps).
proc vt_recover {guard} {
  set order {SL L R}
  set candidates {}
  set before [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^(.*_ASAP7_75t_)(SL|L)$} $master -> stem flavour]} {
      continue
    }
    if {[regexp {^(HB|ICG|TAPCELL|FILLER|DECAP|TIE)} $master]} {
      continue
    }
    set outputs {}
    set clock 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} {
        continue
      }
      if {[$net getSigType] eq "CLOCK"} {
        set clock 1
      }
      lappend outputs [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    }
    if {$clock || ![llength $outputs]} {
      continue
    }
    set slack [tcl::mathfunc::min {*}[lmap pin $outputs {get_property $pin slack_max}]]
    if {$slack < $guard} {
      continue
    }
    lappend candidates [list $slack $inst $stem $flavour $outputs]
  }
  # Rounds: every candidate whose slack was the round's bound or more takes
  # RVT at once; after the timing update, each swapped cell whose pins read
  # below the guard goes back to its flavour, until a round ends with none.
  # The bound falls from 200 ps to the guard in steps, so that the cells with
  # the most slack go first.
  set swaps [dict create]
  set swapped {}
  foreach bound [list 200 100 50 [expr {$guard + 10}] $guard] {
    set round {}
    foreach candidate $candidates {
      lassign $candidate slack inst stem flavour pins
      if {$slack >= $bound && ![dict exists $swaps [$inst getName]]} {
        replace_cell [get_cells [$inst getName]] [slow_lib_cell ${stem}R]
        dict set swaps [$inst getName] $candidate
        lappend round $candidate
      }
    }
    for {set pass 1} {$pass <= 10} {incr pass} {
      set back {}
      foreach candidate $round {
        lassign $candidate slack inst stem flavour pins
        if {![dict exists $swaps [$inst getName]]} {
          continue
        }
        foreach pin $pins {
          if {[get_property $pin slack_max] < $guard} {
            lappend back $candidate
            break
          }
        }
      }
      foreach candidate $back {
        lassign $candidate slack inst stem flavour pins
        replace_cell [get_cells [$inst getName]] [slow_lib_cell $stem$flavour]
        dict unset swaps [$inst getName]
      }
      puts "threshold recovery: bound $bound ps, pass $pass: [llength $round] swapped, [llength $back] taken back"
      if {![llength $back]} {
        break
      }
    }
  }
  # After many replace_cell calls the worst-slack figures kept a stale
  # vertex (-1,114.6 ps at SS on the channel, where every path read -14.4 ps);
  # the arrivals are recomputed
  sta::arrivals_invalid
  set counts [dict create]
  set list {}
  dict for {name candidate} $swaps {
    dict incr counts "[lindex $candidate 3] to R"
    lappend list [list $name [lindex $candidate 2]R]
  }
  set swaps $counts
  set changed 0
  dict for {swap count} $swaps {
    incr changed $count
  }
  puts "threshold recovery: $changed of [llength $candidates] candidates swapped ([join [lmap {swap count} $swaps {string cat $swap ": " $count}] {, }])"
  return $list
}
