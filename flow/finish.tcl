# Fill, final checks, final database, DEF, netlist and parasitics, and
# threshold recovery on them
source $::env(FLOW_DIR)/load.tcl
# Recovery keeps 15 ps of setup slack on every path through a swapped cell:
# sign-off read the channel's setup 1.3 ps below the flow in release 1.3
set vt_guard 15
set reports $::env(REPORTS)
set design $::env(DESIGN)
# The hold ECO's database, when it is newer than the detailed route
set routed $::env(OUT)/5_2_route.odb
set eco $::env(OUT)/5_3_eco.odb
if {[file exists $eco] && [file mtime $eco] > [file mtime $routed]} {
  set routed $eco
}
puts "finishing $routed"
read_db $routed

define_corners slow fast
foreach lib [concat $::env(LIBS_SS) $::env(MACRO_LIBS) [block_libs SS]] {
  read_liberty -corner slow $lib
}
foreach lib [concat $::env(LIBS_FF) $::env(MACRO_LIBS) [block_libs FF]] {
  read_liberty -corner fast $lib
}
source $::env(SET_RC)

# Every free site gets a filler of its row's threshold flavour
set fillers {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[string match FILLER*_ASAP7_75t_* [$master getName]]} {
      lappend fillers [$master getName]
    }
  }
}
filler_placement $fillers
global_connect
check_placement -verbose
check_antennas -report_file $reports/final_antennas.rpt

save_stage 6_final.odb
write_def $::env(OUT)/6_final.def
write_verilog -remove_cells [concat $fillers $::env(TAP_CELL)] $::env(OUT)/6_final.v

# The kit has one set of extraction rules, so every corner reads the same SPEF
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $::env(OUT)/6_final.spef

# Each corner reads the SPEF on its own, before and after the SDC, so that the
# reference register is picked on the extracted tree and the loads count
foreach scene {slow fast} {
  read_spef -corner $scene $::env(OUT)/6_final.spef
}
set ::clock_tree_built 1
read_sdc $::env(SDC)
foreach scene {slow fast} {
  read_spef -corner $scene $::env(OUT)/6_final.spef
}

# Threshold recovery (flow/vt_recover.tcl). The swaps change no wire, so the
# SPEF stays the layout's. extract_parasitics has dropped the router's
# patches from this session's database, so the swaps go to the saved one in
# a session of its own (flow/vt_apply.tcl), which writes the database, DEF
# and netlist again: written from here, the channel's final database lost
# 17,238 M2 minimum-area patches and sign-off failed routing, DRC and LVS.
source $::env(FLOW_DIR)/vt_recover.tcl
set swaps [vt_recover $vt_guard]
set file [open $::env(OUT)/vt_swaps.txt w]
foreach swap $swaps {
  puts $file [join $swap \t]
}
close $file
exec openroad -no_init -no_splash -exit -threads $::env(THREADS) $::env(FLOW_DIR)/vt_apply.tcl >@ stdout 2>@ stderr
foreach scene {slow fast} {
  read_spef -corner $scene $::env(OUT)/6_final.spef
}

foreach scene {slow fast} {
  set corner [sta::find_scene $scene]
  report_checks -path_delay max -scenes $scene -fields {slew cap fanout} -digits 1 -group_path_count 5 > $reports/final_setup_$scene.rpt
  report_checks -path_delay min -scenes $scene -digits 1 -group_path_count 5 > $reports/final_hold_$scene.rpt
  puts [format "final %s: setup wns %.1f ps tns %.1f ps, hold wns %.1f ps tns %.1f ps" $scene \
    [expr {[sta::worst_slack_scene $corner max] * 1e12}] \
    [expr {[sta::total_negative_slack_scene_cmd $corner max] * 1e12}] \
    [expr {[sta::worst_slack_scene $corner min] * 1e12}] \
    [expr {[sta::total_negative_slack_scene_cmd $corner min] * 1e12}]]
}
report_clock_skew > $reports/final_skew.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_electrical.rpt
puts [format "final utilization: %.2f%%" [utilization]]
report_design_area
