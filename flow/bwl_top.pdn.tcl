# Own lower grid (followpins, M5 and M6 straps), a mesh of M8 and M9 above
# everything, and stacked vias from M9 down to the M6 straps of every partition.
# M7 carries no straps, and every via landing on it sits outside the reserved
# stripes: the M5 straps share the stripes' period, in the middle of each gap,
# and the M9 pairs have twice the period and fill every other gap.
set block [ord::get_db_block]
set core_x [microns [[$block getCoreArea] xMin]]

# M9 in VDD and VSS pairs every 10 um, placed from the partition's M6 straps so
# that both ends of every strap have a pair within a few um. A strap end beyond
# the last via stack otherwise carries its whole tail current along M6.
set m9_width 1.2
set m9_spacing 1.0
set m9_pitch 10.24
set pair [expr {2 * $m9_width + $m9_spacing}]
set strap_west {}
set strap_east {}
foreach iterm [[lindex [instances_of bwl_channel] 0] getITerms] {
  if {[[$iterm getMTerm] getName] ni {VDD VSS}} {
    continue
  }
  foreach geometry [$iterm getGeometries] {
    lassign $geometry layer box
    if {[$layer getName] eq "M6"} {
      lappend strap_west [microns [$box xMin]]
      lappend strap_east [microns [$box xMax]]
    }
  }
}
set strap_west [tcl::mathfunc::max {*}$strap_west]
set strap_east [tcl::mathfunc::min {*}$strap_east]
set spare [expr {$strap_east - $strap_west - $pair}]
set first [expr {$strap_west + ($spare - floor($spare / $m9_pitch) * $m9_pitch) / 2}]
set m9_offset [expr {fmod($first + $m9_width / 2 - $core_x, $m9_pitch)}]
puts [format "M9 pairs from x %.3f, strap ends %.3f and %.3f" $first $strap_west $strap_east]

# No pair may cover a reserved M7 stripe, since its via stacks land on M7.
# The M5 pairs stand in the middle of the gaps between the stripes.
set m5_width 0.12
set m5_spacing 0.072
set m5_pitch 5.12
set m5_offset 1.3
if {[llength [env_list RESERVED_M7]]} {
  lassign $::env(RESERVED_M7) period_tracks width_tracks first_track
  set xs [[$block findTrackGrid [[ord::get_db_tech] findLayer M7]] getGridX]
  set pitch [microns [expr {[lindex $xs 1] - [lindex $xs 0]}]]
  set period [expr {$period_tracks * $pitch}]
  set width [expr {$width_tracks * $pitch}]
  set start [expr {[microns [lindex $xs $first_track]] - $pitch / 2}]
  if {abs($m9_pitch - 2 * $period) > 1e-6 || abs($m5_pitch - $period) > 1e-6} {
    error "the M5 and M9 pitches do not follow the reserved stripes' period of $period um"
  }
  set stripe [expr {fmod($start - $first, $period)}]
  if {$stripe < 0} {
    set stripe [expr {$stripe + $period}]
  }
  if {$stripe < $pair || $stripe + $width > $period} {
    error [format "M9 pair of %.2f um from x %.3f meets the reserved M7 stripes" $pair $first]
  }
  set gap [expr {$period - $width}]
  set m5_pair [expr {2 * $m5_width + $m5_spacing}]
  set m5_offset [expr {fmod($start + $width + ($gap - $m5_pair) / 2 + $m5_width / 2 - $core_x, $period)}]
  if {$m5_offset < 0} {
    set m5_offset [expr {$m5_offset + $period}]
  }
  puts [format "reserved stripes of %.3f um every %.3f um from x %.3f, M9 pair %.3f um after a stripe's start, M5 offset %.3f" \
    $width $period $start $stripe $m5_offset]
}

define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing $m5_spacing -pitch $m5_pitch -offset $m5_offset
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 3.4 -pitch 10.0 -offset 0.5
add_pdn_stripe -grid core -layer M9 -width $m9_width -spacing $m9_spacing -pitch $m9_pitch -offset $m9_offset -starts_with POWER
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# pdngen takes M8 over M6 for a channel it can't repair, so the lower grid
# reaches the mesh from the crossing M5 straps instead
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch {0.078 0.078}

# Partitions: their M6 straps meet the M9 straps. The cut pitch suits V8,
# the widest-spaced cut of the stack (V8 spacing failed at 0.078 in top
# sign-off 1).
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells bwl_channel -halo {0.5 0.5 0.5 0.5}
add_pdn_connect -grid partitions -layers {M6 M9} -cut_pitch {0.114 0.114}

# SRAM supply pins run along M4 and meet the M5 straps above them
define_pdn_grid -name sram -voltage_domains CORE -macro -cells fakeregfile_64x64 -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid sram -layers {M4 M5}
