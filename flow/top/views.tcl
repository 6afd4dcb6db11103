source [file join [file dirname [info script]] common.tcl]

# one corner a session, so the fast view never takes the slow clock-to-output
set corner $::env(VIEW_CORNER)
foreach lib $::env(${corner}_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(BUILD)/final.odb
source $::env(PLATFORM_DIR)/setRC.tcl

set views $::env(VIEWS)
set name $::env(DESIGN)
file mkdir $views
extract_routed $views/${name}_$corner.spef

set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC_FILE)
set_propagated_clock [all_clocks]

write_timing_model -library_name ${name}_$corner $views/${name}_$corner.lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views/$name.lef
}
