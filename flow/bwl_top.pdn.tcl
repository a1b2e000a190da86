set block [ord::get_db_block]
set core_x [microns [[$block getCoreArea] xMin]]

# Supply pairs on M5 and M9 in every gap between the reserved M7 stripes, so
# every via stack that lands on M7 falls between the stripes. The M9 straps
# are 0.6 um wide, since a stack down to M6 leaves an M7 pad as wide as its
# M9 strap and the deck allows 0.64 um on M7.
set m5_width 0.12
set m5_spacing 0.072
set m9_width 0.6
set m9_spacing 1.0
lassign $::env(RESERVED_M7) period_tracks width_tracks first_track
set xs [[$block findTrackGrid [[ord::get_db_tech] findLayer M7]] getGridX]
set pitch [microns [expr {[lindex $xs 1] - [lindex $xs 0]}]]
set period [expr {$period_tracks * $pitch}]
set gap [expr {$period - $width_tracks * $pitch}]
set gap_centre [expr {[microns [lindex $xs $first_track]] - $pitch / 2 + $width_tracks * $pitch + $gap / 2}]

proc pair_offset {centre width spacing period core_x} {
  set offset [expr {fmod($centre - ($width + $spacing) / 2 - $core_x, $period)}]
  expr {$offset < 0 ? $offset + $period : $offset}
}
set m5_offset [pair_offset $gap_centre $m5_width $m5_spacing $period $core_x]
set m9_offset [pair_offset $gap_centre $m9_width $m9_spacing $period $core_x]
if {2 * $m9_width + $m9_spacing > $gap} {
  error "M9 pair wider than the $gap um gap between the reserved M7 stripes"
}
puts [format "reserved stripes every %.3f um, gap %.3f um centred at x %.3f, M5 offset %.3f, M9 offset %.3f" \
  $period $gap $gap_centre $m5_offset $m9_offset]

define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing $m5_spacing -pitch $period -offset $m5_offset
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M9 -width $m9_width -spacing $m9_spacing -pitch $period -offset $m9_offset -starts_with POWER
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M9} -cut_pitch {0.114 0.114}

# Partitions: their M6 straps meet the M9 straps. The cut pitch suits V8,
# the widest-spaced cut of the stack.
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells bwl_channel -halo {0.5 0.5 0.5 0.5}
add_pdn_connect -grid partitions -layers {M6 M9} -cut_pitch {0.114 0.114}

# SRAM supply pins run along M4 and meet the M5 straps above them
define_pdn_grid -name sram -voltage_domains CORE -macro -cells fakeregfile_64x64 -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid sram -layers {M4 M5}

# Every region around the partitions must reach M9 on both nets: the three
# channels between them, the margins above and below the column, and the
# west and east strips. Each region is taken from the partitions' outlines,
# and one with no stack of either net stops the stage.
proc check_grid {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set boxes [lsort -integer -index 1 [lmap inst [instances_of bwl_channel] {
    set box [$inst getBBox]
    list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }]]
  set west [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 0}]]
  set east [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 2}]]
  set regions [list \
    [list "west strip" [$core xMin] [$core yMin] $west [$core yMax]] \
    [list "east strip" $east [$core yMin] [$core xMax] [$core yMax]] \
    [list "south margin" $west [$core yMin] $east [lindex $boxes 0 1]] \
    [list "north margin" $west [lindex $boxes end 3] $east [$core yMax]]]
  for {set index 1} {$index < [llength $boxes]} {incr index} {
    lappend regions [list "channel $index" $west [lindex $boxes [expr {$index - 1}] 3] $east [lindex $boxes $index 1]]
  }
  set failed 0
  foreach region $regions {
    lassign $region name x1 y1 x2 y2
    set counts {}
    foreach net_name {VDD VSS} {
      set count 0
      foreach swire [[$block findNet $net_name] getSWires] {
        foreach sbox [$swire getWires] {
          if {![$sbox isVia]} {
            continue
          }
          set via [$sbox getBlockVia]
          if {$via eq "NULL"} {
            set via [$sbox getTechVia]
          }
          if {[[$via getTopLayer] getName] ne "M9"} {
            continue
          }
          set x [expr {([$sbox xMin] + [$sbox xMax]) / 2}]
          set y [expr {([$sbox yMin] + [$sbox yMax]) / 2}]
          if {$x > $x1 && $x < $x2 && $y > $y1 && $y < $y2} {
            incr count
          }
        }
      }
      lappend counts $net_name $count
      if {$count == 0} {
        incr failed
      }
    }
    puts [format "grid: %s (%.1f x %.1f um): M9 vias %s" $name [microns [expr {$x2 - $x1}]] [microns [expr {$y2 - $y1}]] $counts]
  }
  if {$failed} {
    error "grid: $failed region and net pairs without a via up to M9"
  }
}
trace add execution pdngen leave {apply {args check_grid}}
