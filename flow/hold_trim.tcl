# Hold cells downsized to the least delay that keeps the hold margin.
# repair_timing -hold pads with one cell, the kit's largest delay cell
# (HB4xp67), whatever a path lacks, and each padded path then carries more
# delay at SS than hold needs at FF: the channel's in_data paths carried two
# HB4xp67 (128.4 and 114.8 ps at SS) where they lacked 35 to 46 ps at FF.
# After the channel's tree, 405 of 625 such cells kept the margin as a
# smaller cell (runs/hold_account_1.rst).
#
# Each delay cell steps down HB4, HB3, HB2, HB1 in its flavour while the
# worst hold slack through its output and through the pin that drives it
# stays at the margin or above, at every corner loaded, and its setup slack
# at 5 ps or above; the first step that breaks either is undone. Needs the
# corners, the SDC and parasitics loaded; times in the SDC's unit (ps).
# With a list of instance names, only those are looked at.
proc hold_trim {margin {only {}}} {
  set sizes {HB4xp67 HB3xp67 HB2xp67 HB1xp67}
  set steps [dict create]
  set cells 0
  set wanted [dict create]
  foreach name $only {
    dict set wanted $name 1
  }
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^(HB[0-9]xp67)_ASAP7_75t_(.*)$} $master -> size flavour]} {
      continue
    }
    if {[llength $only] && ![dict exists $wanted [$inst getName]]} {
      continue
    }
    incr cells
    set name [$inst getName]
    set cell [get_cells $name]
    set output [get_pins $name/Y]
    set input_net [[$inst findITerm A] getNet]
    set pins [list $output]
    foreach iterm [$input_net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      }
    }
    if {[get_property $output slack_min] < $margin + 2} {
      continue
    }
    set kept $master
    for {set step [expr {[lsearch $sizes $size] + 1}]} {$step < [llength $sizes]} {incr step} {
      set smaller [lindex $sizes $step]_ASAP7_75t_$flavour
      replace_cell $cell [slow_lib_cell $smaller]
      set ok [expr {[get_property $output slack_max] >= 5}]
      foreach pin $pins {
        if {[get_property $pin slack_min] < $margin} {
          set ok 0
        }
      }
      if {!$ok} {
        replace_cell $cell [slow_lib_cell $kept]
        break
      }
      set kept $smaller
    }
    if {$kept ne $master} {
      dict incr steps "[string range $master 0 6] to [string range $kept 0 6]"
    }
  }
  # After many replace_cell calls the worst-slack figures kept a stale
  # vertex (-1,114.6 ps at SS on the channel, where every path read -14.4 ps);
  # the arrivals are recomputed
  sta::arrivals_invalid
  set changed 0
  dict for {step count} $steps {
    incr changed $count
  }
  puts "hold trim: $changed of $cells delay cells downsized ([join [lmap {step count} $steps {string cat $step ": " $count}] {, }])"
}
