read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(BUILD)/$::env(PICTURE_SOURCE).def

# cells are too small to draw at this scale, so the picture shows their density over the macros
save_image -resolution 0.3 \
  -display_option {Layers/M5 false} \
  -display_option {Layers/M6 false} \
  -display_option {{Heat Maps/Placement Density} true} \
  $::env(PICTURE)
