# Timing model of the finished level for one mode and one corner. Every corner
# needs a session of its own, since with several loaded the fast view gets the
# slow clock-to-output.
source $::env(FLOW_DIR)/load.tcl
set design $::env(DESIGN)
set mode $::env(MODE)
set corner $::env(CORNER)

read_db $::env(OUT)/6_final.odb
read_libraries $corner

# write_timing_model adds the driving cell's delay to every arc, so the model
# comes from the mode's SDC without set_driving_cell
set file [open constraints/$design.$mode.sdc]
set text [string map [list "\\\n" " "] [read $file]]
close $file
set kept [lsearch -all -inline -not -regexp [split $text \n] {^\s*set_driving_cell\s}]
set copy $::env(OUT)/handoff_${mode}_$corner.sdc
set file [open $copy w]
puts $file [join $kept \n]
close $file

# The SDC picks its reference register from the extracted tree, and its
# loads need the SPEF read again after it
read_spef $::env(OUT)/6_final.spef
set ::clock_tree_built 1
read_sdc $copy
read_spef $::env(OUT)/6_final.spef

set name ${design}_${mode}_$corner
file mkdir $::env(HANDOFF)
write_timing_model -library_name $name $::env(HANDOFF)/$name.lib
puts "handoff: wrote $::env(HANDOFF)/$name.lib"
