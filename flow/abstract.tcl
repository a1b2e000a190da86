# Abstract of the placed block, in placed/ for an early start of the level above: LEF with its pins and M6 supply pins, and a
# Liberty view of one corner. Every corner is written in a session of its own,
# since with several loaded each view gets the slow clock-to-output.
source $::env(FLOW_DIR)/load.tcl
set corner $::env(CORNER)
set design $::env(DESIGN)

read_db $::env(OUT)/3_4_placed.odb
read_libraries $corner

# The views come from the flow SDC without set_driving_cell, because
# write_timing_model adds the driving cell's delay to every arc.
set file [open $::env(SDC)]
set text [string map [list "\\\n" " "] [read $file]]
close $file
set kept [lsearch -all -inline -not -regexp [split $text \n] {^\s*set_driving_cell\s}]
set copy $::env(OUT)/abstract.sdc
set file [open $copy w]
puts $file [join $kept \n]
close $file
read_sdc $copy

source $::env(SET_RC)
estimate_parasitics -placement
write_timing_model -library_name ${design}_$corner $::env(OUT)/placed/${design}_$corner.lib

# A full OBS on the top routing layer makes the global router give the layer
# above no capacity over the block, so no net of the top crossed a partition
# on M7. The level above blocks that layer over the block itself.
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $::env(OUT)/placed/$design.lef
  strip_obstruction $::env(OUT)/placed/$design.lef $::env(MAX_ROUTING_LAYER)
}
