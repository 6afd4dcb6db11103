source [file join [file dirname [info script]] common.tcl]
open_stage fill

extract_routed $::env(BUILD)/final.spef
follow_clock_tree
report_stage

# hand-off netlist without fillers and taps, and the constraints as read on the routed shard
file mkdir $::env(VIEWS)
write_verilog -remove_cells [concat $::env(FILL_CELLS) $::env(TAP_CELL)] $::env(VIEWS)/$::env(DESIGN).v
write_sdc $::env(VIEWS)/$::env(DESIGN).sdc

save_stage
