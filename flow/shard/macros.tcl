source [file join [file dirname [info script]] common.tcl]
open_stage floorplan

set block [ord::get_db_block]
set core [$block getCoreArea]
set x0 [um [$core xMin]]
set y0 [um [$core yMin]]
set x1 [um [$core xMax]]
set y1 [um [$core yMax]]
set channel $::env(MACRO_CHANNEL)

# place_macro moves a macro onto its pin grid, so positions are rounded up to whole sites and rows
# and neighbours are placed from the box that results
proc put {inst x y orientation} {
  set x [expr {0.054 * ceil($x / 0.054 - 1e-6)}]
  set y [expr {0.27 * ceil($y / 0.27 - 1e-6)}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

proc size {inst} {
  return [master_size [$inst getMaster]]
}

# class-table copies in the north-west corner, facing each other across the lookup channel
set tables [instances_of fakeram7_256x32]
lassign [size [lindex $tables 0]] table_width table_height
set table_y [expr {0.27 * floor(($y1 - $table_height) / 0.27)}]
lassign [put [lindex $tables 0] $x0 $table_y MY] - - table_east
put [lindex $tables 1] [expr {$table_east + $channel}] $table_y R0

# membership in the south-west corner, two columns facing a shared channel
set members [instances_of fakeram7_64x256]
lassign [size [lindex $members 0]] member_width member_height
lassign [put [lindex $members 0] $x0 $y0 MY] - - column_east column_top
put [lindex $members 1] $x0 $column_top MY
lassign [put [lindex $members 2] [expr {$column_east + $channel}] $y0 R0] - - - column_top
lassign [put [lindex $members 3] [expr {$column_east + $channel}] $column_top R0] - - member_east

# Counter banks in three rows across the middle, lane 0 above and lane 1 below. In each row two
# pairs face each other across channels that run through all three rows. The pairs stand
# BANK_PAIR_GAP apart, because two banks placed edge to edge were left 10 nm apart by the rounding
# to sites, under the spacing of their M1 to M3 obstructions, which the router flags.
lassign [size [lindex [instances_of fakeregfile_128x64] 0]] bank_width bank_height
set bank_x [expr {$member_east + $channel}]
set row_y [expr {($y0 + $y1) / 2 - 1.5 * $bank_height}]
foreach pattern [list $::env(BANK_ROW_SOUTH) $::env(BANK_ROW_MIDDLE) $::env(BANK_ROW_NORTH)] {
  set banks [instances_of fakeregfile_128x64 $pattern]
  if {[llength $banks] != 4} {
    error "bank row '$pattern' matches [llength $banks] macros, not 4"
  }
  set x $bank_x
  foreach {facing_east facing_west} $banks {
    lassign [put $facing_east $x $row_y MY] - - east
    lassign [put $facing_west [expr {$east + $channel}] $row_y R0] - - x row_top
    set x [expr {$x + $::env(BANK_PAIR_GAP)}]
  }
  if {$x > $x1 - $channel} {
    error "counter banks end at $x um, inside the spine-side strip"
  }
  set row_y $row_top
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && ![$inst isPlaced]} {
    error "[$inst getName] was left unplaced"
  }
}

save_stage
