source [file join [file dirname [info script]] common.tcl]
open_stage macros

set block [ord::get_db_block]
set die [$block getDieArea]
lassign $::env(KEEPOUT_SIZE) keepout_width keepout_height
set centre_x [expr {([$die xMin] + [$die xMax]) / 2}]
set x0 [expr {$centre_x - [ord::microns_to_dbu [expr {$keepout_width / 2.0}]]}]
set x1 [expr {$centre_x + [ord::microns_to_dbu [expr {$keepout_width / 2.0}]]}]
set y1 [$die yMax]
set y0 [expr {$y1 - [ord::microns_to_dbu $keepout_height]}]

# no cells
odb::dbBlockage_create $block $x0 $y0 $x1 $y1

# no signal wires; the grid is drawn later, stops its M1 to M7 straps here and passes over on M8 and M9
set tech [ord::get_db_tech]
set top_level [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
foreach layer [$tech getLayers] {
  set level [$layer getRoutingLevel]
  if {$level >= 1 && $level <= $top_level} {
    odb::dbObstruction_create $block $layer $x0 $y0 $x1 $y1
  }
}

# cut the rows, so that no tap or filler lands inside
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] >= $y1 || [$box yMax] <= $y0 || [$box xMin] >= $x1 || [$box xMax] <= $x0} continue
  set site [$row getSite]
  set site_width [$site getWidth]
  set origin [$row getOrigin]
  set name [$row getName]
  set orient [$row getOrient]
  set row_y [lindex $origin 1]
  set row_x [lindex $origin 0]
  set sites [$row getSiteCount]
  set west_sites [expr {($x0 - $row_x) / $site_width}]
  set east_start [expr {$row_x + (($x1 - $row_x + $site_width - 1) / $site_width) * $site_width}]
  set east_sites [expr {($row_x + $sites * $site_width - $east_start) / $site_width}]
  odb::dbRow_destroy $row
  if {$west_sites > 0} {
    odb::dbRow_create $block ${name}_west $site $row_x $row_y $orient HORIZONTAL $west_sites $site_width
  }
  if {$east_sites > 0} {
    odb::dbRow_create $block ${name}_east $site $east_start $row_y $orient HORIZONTAL $east_sites $site_width
  }
}

save_stage
