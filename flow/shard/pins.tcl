source [file join [file dirname [info script]] common.tcl]
open_stage macros

set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [um [$die xMax]]
set die_height [um [$die yMax]]
set pitch [expr {2 * 0.048}]

proc ports {args} {
  set names {}
  foreach pattern $args {
    foreach port [get_ports $pattern] {
      lappend names [get_full_name $port]
    }
  }
  return $names
}

proc span_of {names} {
  return [expr {1.25 * [llength $names] * $::pitch}]
}

# links on the outer (west) edge, between the membership column and the class tables: purge
# next to the membership macros, then verdict, then fill under the tables
set member_top 0
foreach inst [instances_of fakeram7_64x256] {
  set member_top [expr {max($member_top, [um [[$inst getBBox] yMax]])}]
}
set table_bottom $die_height
foreach inst [instances_of fakeram7_256x32] {
  set table_bottom [expr {min($table_bottom, [um [[$inst getBBox] yMin]])}]
}

set purge [ports purge_valid purge_ready purge_data*]
set verdict [ports verdict_valid verdict_data*]
set fill [ports fill_valid fill_ready fill_data*]
set free [expr {$table_bottom - $member_top - 2.0}]
set needed [expr {[span_of $purge] + [span_of $verdict] + [span_of $fill]}]
if {$needed > $free} {
  error "link pins need $needed um of the west edge, $free um lie between the macros"
}
set stretch [expr {$free / $needed}]
set start [expr {$member_top + 1.0}]
foreach group [list $purge $verdict $fill] {
  set end [expr {$start + $stretch * [span_of $group]}]
  set_io_pin_constraint -pin_names $group -region left:$start-$end
  set_io_pin_constraint -pin_names $group -group -order
  set start $end
}

# clock at the middle of the spine (east) edge, the spine-side interfaces around it
place_pin -pin_name clk -layer M4 -location [list $die_width [expr {$die_height / 2}]] -force_to_die_boundary
set spine [ports rst_n firm_upd_* firm_purge_* cfg_* bist_* test_mode scan_*]
set half [expr {[span_of $spine] / 2 + 1.0}]
set_io_pin_constraint -pin_names $spine \
  -region right:[expr {$die_height / 2 - $half}]-[expr {$die_height / 2 + $half}]

place_pins -hor_layers $::env(PIN_LAYERS_HORIZONTAL) -ver_layers $::env(PIN_LAYERS_VERTICAL) \
  -exclude top:* -exclude bottom:*

save_stage
