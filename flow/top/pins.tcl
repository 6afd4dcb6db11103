source [file join [file dirname [info script]] common.tcl]
open_stage keepout

set block [ord::get_db_block]
lassign [box_um [$block getDieArea]] die_x0 die_y0 die_x1 die_y1

# links on the die's outer edge, level with the shard's own pin and on its layer
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![regexp {^s[0-3]_(fill|verdict|purge)_} $name]} {
    continue
  }
  set shard_pin {}
  foreach iterm [[$bterm getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      set shard_pin $iterm
    }
  }
  if {$shard_pin eq {}} {
    error "$name reaches no shard pin"
  }
  lassign [box_um [$shard_pin getBBox]] x0 y0 x1 y1
  set shape [lindex [[lindex [[$shard_pin getMTerm] getMPins] 0] getGeometry] 0]
  set layer [[$shape getTechLayer] getName]
  set x [expr {$x0 - $die_x0 < $die_x1 - $x1 ? $die_x0 : $die_x1}]
  place_pin -pin_name $name -layer $layer -location [list $x [expr {($y0 + $y1) / 2}]] -force_to_die_boundary
}

# clk on the spine's centre line at the south edge; the other south pins are placed with the
# power grid
set spine_west [lindex [box_um [[$block findInst u_shard1] getBBox]] 2]
set spine_east [lindex [box_um [[$block findInst u_shard3] getBBox]] 0]
set centre_x [expr {($spine_west + $spine_east) / 2}]
set vertical_layer [lindex $::env(PIN_LAYERS_VERTICAL) 0]
place_pin -pin_name clk -layer $vertical_layer -location [list $centre_x $die_y0] -force_to_die_boundary

save_stage
