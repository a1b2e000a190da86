# Cell account of one level's database (make account, scripts/account.py).
# Counts the cells by unit, by class and by threshold flavour, with each
# class's cell area.
#   ODB       the database
#   LEVEL     bwl_channel or bwl_top
#   STAGE     a label for the table
#   ACCOUNT   the output file (tab separated, one row a figure)
# Classes, in the order tested:
#   macro       SRAMs and hardened partitions
#   physical    taps, fill and decap cells (not counted as placed cells)
#   tie         tie cells
#   flop        scan and plain flip-flops, latches
#   clock_gate  ICG cells
#   clock_buf   buffers and inverters that drive a clock net
#   hold_buf    the kit's delay cells (HB*), which only hold repair uses, and
#               buffers named hold* by it
#   repair_buf  other buffers added by the flow (names not of synthesis)
#   logic       the rest, with the inverters of synthesis
source $::env(FLOW_DIR)/load.tcl

set level $::env(LEVEL)
read_db $::env(ODB)
set block [ord::get_db_block]

# Synthesis names its cells _N_ inside their module; the flow's cells have
# names of their own (holdN, placeN, clkbuf_*, inputN, ...)
proc cell_class {inst} {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    return macro
  }
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
    return physical
  }
  if {[string match TIE* $name]} {
    return tie
  }
  if {[regexp {^(SDF|DFF|DHL|DLL|ASYNC_DFF)} $name]} {
    return flop
  }
  if {[string match ICG* $name]} {
    return clock_gate
  }
  set base [lindex [split [$inst getName] /] end]
  if {[regexp {^(BUF|INV|HB|CKINV)} $name]} {
    set output [lindex [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
    set net [expr {$output eq "" ? "NULL" : [$output getNet]}]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return clock_buf
    }
    if {[string match HB* $name] || [string match hold* $base]} {
      return hold_buf
    }
    if {![regexp {^_[0-9]+_$} $base] && ![string match *\$* $base]} {
      return repair_buf
    }
  }
  return logic
}

proc cell_flavour {inst} {
  set name [[$inst getMaster] getName]
  if {[regexp {_ASAP7_75t_(L|R|SL)$} $name -> flavour]} {
    return [dict get {L LVT R RVT SL SLVT} $flavour]
  }
  return other
}

# The unit: the instance's hierarchy with lane and window indices taken out;
# a cell at the level's top with no hierarchy takes that of its first load
proc hierarchy_of {name} {
  set parts [split [string map {\\ {}} $name] /]
  if {[llength $parts] < 2} {
    return ""
  }
  set unit [lindex $parts 0]
  if {![regexp {^(u_|g_|gen_)} $unit]} {
    return ""
  }
  if {[regexp {^(gen_lane|g_lane)\[} $unit] && [llength $parts] > 2} {
    append unit /[lindex $parts 1]
  }
  regsub -all {\[[0-9]+\]} $unit {[*]} unit
  return $unit
}
proc cell_unit {inst class} {
  if {$class in {clock_buf clock_gate}} {
    return "(clock tree)"
  }
  set unit [hierarchy_of [$inst getName]]
  if {$unit ne ""} {
    return $unit
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach load [[$iterm getNet] getITerms] {
      if {[$load isInputSignal]} {
        set unit [hierarchy_of [[$load getInst] getName]]
        if {$unit ne ""} {
          return $unit
        }
      }
    }
  }
  return (level)
}

set out [open $::env(ACCOUNT) w]
set stage $::env(STAGE)
set by_class [dict create]
set by_unit [dict create]
set by_flavour [dict create]
set area [dict create]
set total 0
foreach inst [$block getInsts] {
  set class [cell_class $inst]
  dict incr by_class $class
  set master [$inst getMaster]
  set cell_area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  dict set area $class [expr {([dict exists $area $class] ? [dict get $area $class] : 0.0) + $cell_area}]
  if {$class in {macro physical}} {
    continue
  }
  incr total
  dict incr by_unit "[cell_unit $inst $class]\t$class"
  dict incr by_flavour "$class\t[cell_flavour $inst]"
}
puts $out "# cell account of $level at $stage: $::env(ODB)"
puts $out "figure\tkey\tvalue"
puts $out "cells\tplaced\t$total"
foreach class {flop clock_gate clock_buf hold_buf repair_buf logic tie macro physical} {
  set count [expr {[dict exists $by_class $class] ? [dict get $by_class $class] : 0}]
  set class_area [expr {[dict exists $area $class] ? [dict get $area $class] : 0.0}]
  puts $out "class\t$class\t$count"
  puts $out "area_um2\t$class\t[format %.2f $class_area]"
}
foreach key [lsort [dict keys $by_flavour]] {
  puts $out "flavour\t[string map {\t /} $key]\t[dict get $by_flavour $key]"
}
foreach key [lsort [dict keys $by_unit]] {
  puts $out "unit\t[string map {\t /} $key]\t[dict get $by_unit $key]"
}

close $out
puts "account of $level at $stage: $total placed cells"
