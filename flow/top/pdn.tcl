source [file join [file dirname [info script]] common.tcl]
open_stage taps

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# spine and channels: rails and the kit's M5/M6 straps, then M7 to M9 over the whole die
define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.5
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 1.504
# M7 at 5.4 um: at 10.8 um the firm banks on the spine dropped 2.26% on VSS, against 2.0
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 2.156 -pitch 5.4 -offset 2.7
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078

# the bump mesh: each rail's bump has three of its own straps under the pad on both layers
set mesh_pitch [expr {$::env(BUMP_PITCH) / 5.0}]
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing [expr {$mesh_pitch / 2 - 1.6}] \
  -pitch $mesh_pitch -offset [expr {$mesh_pitch / 2}] -starts_with POWER
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing [expr {$mesh_pitch / 2 - 1.6}] \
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
set block [ord::get_db_block]
set south_pins {}
foreach bterm [$block getBTerms] {
  if {[llength [$bterm getBPins]] == 0} {
    lappend south_pins [$bterm getName]
  }
}
set spine_west [lindex [box_um [[$block findInst u_shard1] getBBox]] 2]
set spine_east [lindex [box_um [[$block findInst u_shard3] getBBox]] 0]
set_io_pin_constraint -pin_names $south_pins -region bottom:[expr {$spine_west + 1}]-[expr {$spine_east - 1}]
place_pins -hor_layers $::env(PIN_LAYERS_HORIZONTAL) -ver_layers $::env(PIN_LAYERS_VERTICAL)

save_stage
