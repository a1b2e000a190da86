# Threshold swaps of finish.tcl applied to the saved final database
source $::env(FLOW_DIR)/load.tcl
read_db $::env(OUT)/6_final.odb
set db [ord::get_db]
set block [ord::get_db_block]
set count 0
set file [open $::env(OUT)/vt_swaps.txt]
foreach line [split [string trim [read $file]] \n] {
  if {$line eq ""} {
    continue
  }
  lassign [split $line \t] name master_name
  set inst [$block findInst $name]
  set master [$db findMaster $master_name]
  if {$inst eq "NULL" || $master eq "NULL"} {
    error "vt_apply: cannot swap $name to $master_name"
  }
  $inst swapMaster $master
  incr count
}
close $file

set fillers {}
foreach lib [$db getLibs] {
  foreach master [$lib getMasters] {
    if {[string match FILLER*_ASAP7_75t_* [$master getName]]} {
      lappend fillers [$master getName]
    }
  }
}
save_stage 6_final.odb
write_def $::env(OUT)/6_final.def
write_verilog -remove_cells [concat $fillers $::env(TAP_CELL)] $::env(OUT)/6_final.v
puts "threshold swaps applied to the final database: $count"
