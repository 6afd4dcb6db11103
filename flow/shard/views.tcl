source [file join [file dirname [info script]] common.tcl]

# one corner a session, so the fast view never takes the slow clock-to-output
set corner $::env(VIEW_CORNER)
foreach lib $::env(${corner}_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(BUILD)/$::env(VIEW_SOURCE).odb
read_sdc $::env(VIEWS_SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set views $::env(BUILD)/views
file mkdir $views
write_timing_model -library_name $::env(DESIGN)_$corner $views/$::env(DESIGN)_$corner.lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views/$::env(DESIGN).lef
}
