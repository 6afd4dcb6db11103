read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(DEF_FILE)

# cells, macros and pins; the supply mesh would hide them
set options {}
foreach control {Nets/Power Nets/Ground Layers/M1 Layers/M2 Layers/M7 Layers/M8 Layers/M9} {
  lappend options -display_option [list $control false]
}
save_image -resolution $::env(IMAGE_RESOLUTION) {*}$options $::env(IMAGE_FILE)
