# Floorplan: outline, tracks, macros, pins and taps
source $::env(FLOW_DIR)/load.tcl

read_physical
read_libraries
read_verilog $::env(NETLIST)
link_design $::env(DESIGN)
read_sdc $::env(SDC)

initialize_floorplan -die_area $::env(DIE_AREA) -core_area $::env(CORE_AREA) -site $::env(SITE)
source $::env(MAKE_TRACKS)

# Macros beside their units, then rows cut around them
source $::env(FLOW_DIR)/$::env(DESIGN).macros.tcl
cut_rows -halo_width_x $::env(MACRO_HALO) -halo_width_y $::env(MACRO_HALO)

# Keep-out: a placement blockage and routing blockages on every signal layer
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set top_level [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
if {[llength [env_list KEEPOUT]]} {
  lassign [lmap value $::env(KEEPOUT) {um $value}] x1 y1 x2 y2
  odb::dbBlockage_create $block $x1 $y1 $x2 $y2
  for {set level 1} {$level <= $top_level} {incr level} {
    odb::dbObstruction_create $block [$tech findRoutingLayer $level] $x1 $y1 $x2 $y2
  }
}

# No rows under hard placement blockages, so no taps either. A row that
# crosses one keeps its parts on both sides.
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    continue
  }
  set area [$blockage getBBox]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= [$area yMin] || [$box yMin] >= [$area yMax] || [$box xMax] <= [$area xMin] || [$box xMin] >= [$area xMax]} {
      continue
    }
    set site [$row getSite]
    set pitch [$row getSpacing]
    lassign [$row getOrigin] row_x row_y
    set name [$row getName]
    set orient [$row getOrient]
    set left [expr {([$area xMin] - $row_x) / $pitch}]
    set right_x [expr {$row_x + int(ceil(double([$area xMax] - $row_x) / $pitch)) * $pitch}]
    set right [expr {([$box xMax] - $right_x) / $pitch}]
    odb::dbRow_destroy $row
    if {$left > 0} {
      odb::dbRow_create $block ${name}_west $site $row_x $row_y $orient HORIZONTAL $left $pitch
    }
    if {$right > 0} {
      odb::dbRow_create $block ${name}_east $site $right_x $row_y $orient HORIZONTAL $right $pitch
    }
  }
}

# Reserved tracks: stripes of routing blockage on the M7 track grid
# (period and width in tracks, and the first stripe's first track). Each
# stripe runs from half a pitch before its first track to half a pitch after
# its last, so it covers exactly its own tracks.
if {[llength [env_list RESERVED_M7]]} {
  lassign $::env(RESERVED_M7) period width first
  set layer [$tech findLayer M7]
  set die [$block getDieArea]
  set xs [[$block findTrackGrid $layer] getGridX]
  set pitch [expr {[lindex $xs 1] - [lindex $xs 0]}]
  set stripes 0
  for {set track $first} {$track + $width <= [llength $xs]} {incr track $period} {
    set x1 [expr {max([$die xMin], [lindex $xs $track] - $pitch / 2)}]
    set x2 [expr {min([$die xMax], [lindex $xs [expr {$track + $width - 1}]] + $pitch / 2)}]
    odb::dbObstruction_create $block $layer $x1 [$die yMin] $x2 [$die yMax]
    incr stripes
  }
  puts "reserved $stripes stripes of $width M7 tracks every $period tracks, [expr {$stripes * $width}] of [llength $xs] tracks"
}

source $::env(FLOW_DIR)/$::env(DESIGN).pins.tcl

tapcell -distance 25 -tapcell_master $::env(TAP_CELL) -endcap_master $::env(TAP_CELL)

report_design_area
save_stage 2_1_floorplan.odb
