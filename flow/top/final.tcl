source [file join [file dirname [info script]] common.tcl]
open_clocked_stage fill extract
report_stage

# hand-off netlist without fillers and taps, and the constraints as read on the routed top
write_verilog -remove_cells [concat $::env(FILL_CELLS) $::env(TAP_CELL)] $::env(BUILD)/final.v
write_sdc $::env(BUILD)/final.sdc

save_stage
