source [file join [file dirname [info script]] common.tcl]
open_clocked_stage fill extract
report_stage

# netlist without fillers and taps
write_verilog -remove_cells [concat $::env(FILL_CELLS) $::env(TAP_CELL)] $::env(BUILD)/final.v

save_stage
