source [file join [file dirname [info script]] common.tcl]
open_stage pins

# rows are cut MACRO_HALO um around each macro; the channels are wide enough that every piece
# left beside a macro is over 14 um and gets its taps
tapcell -distance $::env(TAP_DISTANCE) \
  -tapcell_master $::env(TAP_CELL) \
  -endcap_master $::env(TAP_CELL) \
  -halo_width_x $::env(MACRO_HALO) \
  -halo_width_y $::env(MACRO_HALO)

save_stage
