# Routed views for the level above: LEF abstract with the supply pins, and a
# Liberty view of one corner from the extracted parasitics. Every corner is
# written in a session of its own, since with several loaded each view gets
# the slow clock-to-output.
source $::env(FLOW_DIR)/load.tcl
set corner $::env(CORNER)
set design $::env(DESIGN)

read_db $::env(OUT)/6_final.odb
read_libraries $corner

# write_timing_model adds the driving cell's delay to every arc, so the views
# come from the flow SDC without set_driving_cell
set file [open $::env(SDC)]
set text [string map [list "\\\n" " "] [read $file]]
close $file
set kept [lsearch -all -inline -not -regexp [split $text \n] {^\s*set_driving_cell\s}]
set copy $::env(OUT)/views.sdc
set file [open $copy w]
puts $file [join $kept \n]
close $file

# The SDC picks its reference register from the extracted tree, and its
# loads need the SPEF read again after it
read_spef $::env(OUT)/6_final.spef
set ::clock_tree_built 1
read_sdc $copy
read_spef $::env(OUT)/6_final.spef
# The latency report comes after the model: run before it, its derated
# timing stayed cached and every clock-to-output arc came out up to 15.9 ps late
write_timing_model -library_name ${design}_$corner $::env(OUT)/${design}_$corner.lib
report_clock_latency > $::env(REPORTS)/views_latency_$corner.rpt

# A full OBS on the top routing layer makes the global router give the layer
# above no capacity over the block, so no net of the top crossed a partition
# on M7. The level above blocks that layer over the block itself.
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $::env(OUT)/$design.lef
  strip_obstruction $::env(OUT)/$design.lef $::env(MAX_ROUTING_LAYER)
}
