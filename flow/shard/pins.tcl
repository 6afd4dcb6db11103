source [file join [file dirname [info script]] common.tcl]
source flow/pin_table.tcl
open_stage macros

# Release 1.1's pins, shape for shape, so that the outline and pin order that the chip holds stay
# as they are whatever the netlist gives the pin placer
place_pins_from_table $::env(PIN_TABLE)

save_stage
