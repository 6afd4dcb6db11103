source [file join [file dirname [info script]] common.tcl]
source flow/pin_table.tcl
open_stage taps

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# spine and channels: rails and the kit's M5/M6 straps, then M7 to M9 over the whole die
# the M9 straps are the block's supply pins, where the chip's bumps land
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.5
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 1.504
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 2.156 -pitch 5.4 -offset 2.7

# M7 at 2.7 um over the shards, by a second set between the first. Sign-off feeds each shard's
# current in at the middle of its M6 pin straps, and at 5.4 um the M6 run from the nearest
# landing and the M7 straps down to it carried a third of the drop (2.55% on VDD with the
# shards counted, against 2.0). Over the spine the signals keep M7: at 2.7 um everywhere, its
# routes moved down and global routing overflowed at the spine's edges.
set block [ord::get_db_block]
foreach shard {u_shard0 u_shard2} {
  lassign [box_um [[$block findInst $shard] getBBox]] shard_x0 shard_y0 shard_x1
  set first [expr {ceil(($shard_x0 - 4.05) / 5.4) * 5.4 + 4.05}]
  set count [expr {int(($shard_x1 - $first - 2.7 - 0.272) / 5.4) + 1}]
  add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 2.156 -pitch 5.4 -offset $first \
    -number_of_straps $count
}
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078

# The bump mesh at the deck's widest strap (2 um) and a third of each layer per rail, with 1.125 um
# between rails against the 1 um that wide edges need. Each bump has three or four straps of its
# own rail under the pad on both layers. At 10 um and 1.6 um wide, the mesh carried the other
# part of the shards' drop.
set mesh_pitch [expr {$::env(BUMP_PITCH) / 8.0}]
set mesh_width 2.0
add_pdn_stripe -grid top -layer M8 -width $mesh_width -spacing [expr {$mesh_pitch / 2 - $mesh_width}] \
  -pitch $mesh_pitch -offset [expr {$mesh_pitch / 2}] -starts_with POWER
add_pdn_stripe -grid top -layer M9 -width $mesh_width -spacing [expr {$mesh_pitch / 2 - $mesh_width}] \
  -pitch $mesh_pitch -offset [expr {$mesh_pitch / 2}] -starts_with POWER
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# shards: the M7 straps land on their M6 pins
define_pdn_grid -macro -name shards -cells mmp_shard -voltage_domains CORE
add_pdn_connect -grid shards -layers {M6 M7} -cut_pitch 0.078

# spine SRAMs: M5 straps over their M4 pins. The halo is under the 2 um row halo, so that the
# spine's own M5 straps still reach the rails of the rows beside each macro.
define_pdn_grid -macro -name srams -cells {fakeram_256x128 fakeregfile_64x64} -voltage_domains CORE \
  -halo {1 1 1 1}
add_pdn_stripe -grid srams -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.08
add_pdn_connect -grid srams -layers {M4 M5}
add_pdn_connect -grid srams -layers {M5 M6}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

# The south pins go in after the grid, so that they keep clear of its straps and vias. Placed
# before it, 46 router faults were left where pins met the spine's M5 straps at the die edge.
# They take release 1.1's places, which the pin placer chose on its netlist.
set south_pins {}
foreach bterm [$block getBTerms] {
  if {[llength [$bterm getBPins]] == 0} {
    lappend south_pins [$bterm getName]
  }
}
place_pins_from_table $::env(PIN_TABLE) $south_pins

save_stage
