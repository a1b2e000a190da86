# Samples and settings in on the west edge, samples out on the east edge,
# the clock at the middle of the south edge
set ports {}
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    lappend ports [$bterm getName]
  }
}
set ports [lsort -dictionary $ports]

proc take {pattern} {
  set taken [lsearch -all -inline -glob $::ports $pattern]
  set ::ports [lsearch -all -inline -not -glob $::ports $pattern]
  return $taken
}

set die [[ord::get_db_block] getDieArea]
# The clock pin is on M6, the partition's upper trunk layer, so that the top's
# trunk lands on it from M7 and M6 (an M5 pin made the top reach it on M5).
# It covers the two M6 tracks below the first supply strap and five M7
# tracks, and touches the south edge. Its height is three times the M6
# width, since the deck refuses an even multiple (M6.W.3 on a 0.128 um pin).
set clock_x [expr {round(([microns [$die xMax]] / 2.0 - 0.016) / 0.064) * 0.064 + 0.016}]
place_pin -pin_name clk_dsp -layer M6 -location [list $clock_x 0.048] -pin_size {0.288 0.096}
take clk_dsp

foreach {edge patterns} [list left $::env(PINS_WEST) right $::env(PINS_EAST)] {
  foreach pattern $patterns {
    set names [take $pattern]
    if {[llength $names]} {
      set_io_pin_constraint -group -order -pin_names $names -region $edge:*
    }
  }
}
if {[llength $ports]} {
  error "ports with no side: $ports"
}

place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 0.5 -min_distance 2 -min_distance_in_tracks
