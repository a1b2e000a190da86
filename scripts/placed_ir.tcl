# Usage: make placed-ir (the top, placed from the channel's placed abstract)
# Static drop of the placed top, before its routing: OpenROAD's own analysis
# at TT with an input activity of 0.2 and no clock tree yet. The partitions
# count only by their Liberty power, which does not reach their pins, so
# the figure covers the top's own cells and register files.
source $::env(FLOW_DIR)/load.tcl
read_db $::env(OUT)/3_4_placed.odb
foreach lib [concat $::env(LIBS_TT) $::env(MACRO_LIBS) [block_libs TT]] {
  read_liberty $lib
}
read_sdc constraints/bwl_top.func.sdc
source $::env(SET_RC)

# The platform gives M8 and M9 no resistance; these are the extraction rules'
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 0
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 0
estimate_parasitics -placement
set_power_activity -input -activity 0.2
report_power

set supply 0.7
foreach net {VDD VSS} {
  set file $::env(REPORTS)/placed_ir_$net.csv
  analyze_power_grid -net $net -corner [sta::cmd_scene] -voltage_file $file
  set worst [dict create]
  set handle [open $file]
  gets $handle
  while {[gets $handle line] >= 0} {
    lassign [split $line ,] inst terminal layer x y voltage
    set drop [expr {$net eq "VDD" ? $supply - $voltage : $voltage}]
    set kind [expr {[string match wire* $inst] ? "grid" : ([string match *u_macro $inst] ? "register files" : "cells")}]
    if {![dict exists $worst $kind] || $drop > [lindex [dict get $worst $kind] 0]} {
      dict set worst $kind [list $drop $inst $x $y]
    }
  }
  close $handle
  dict for {kind entry} $worst {
    lassign $entry drop inst x y
    puts [format "placed drop %s %s: %.2f mV (%.2f%%) at %s (%s, %s)" $net $kind [expr {$drop * 1e3}] [expr {100 * $drop / $supply}] $inst $x $y]
  }
}
