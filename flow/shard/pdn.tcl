source [file join [file dirname [info script]] common.tcl]
open_stage taps

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# rails on M1 and M2, straps on M5 and M6; every M6 strap is a pin for the top's M7
define_pdn_grid -name core -voltage_domains Core -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 2.7 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The macro grids take no halo, so the core's M5 straps run on up to the rail ends beside the
# macros, where the clock buffers sit. Their straps start 0.54 um in from the left edge and
# stop a set count short of the right one, because the pins lie on one edge or the other as the
# macro is mirrored.
define_pdn_grid -name bank -voltage_domains Core -macro -cells {fakeregfile_128x64 fakeram7_256x32} \
  -halo {0 0 0 0} -grid_over_boundary
add_pdn_stripe -grid bank -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.6 -number_of_straps 7
add_pdn_connect -grid bank -layers {M4 M5}
add_pdn_connect -grid bank -layers {M5 M6}

define_pdn_grid -name member -voltage_domains Core -macro -cells fakeram7_64x256 \
  -halo {0 0 0 0} -grid_over_boundary
add_pdn_stripe -grid member -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.6 -number_of_straps 30
add_pdn_connect -grid member -layers {M4 M5}
add_pdn_connect -grid member -layers {M5 M6}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

save_stage
