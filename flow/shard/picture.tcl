read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(BUILD)/$::env(PICTURE_SOURCE).def

# Cells are too small to draw at this scale. A placed shard is shown by its cell density over the
# macros, a routed one by its signal wires on M2 to M5.
if {$::env(PICTURE_SOURCE) in {drt fill final}} {
  save_image -resolution 0.5 \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Layers/M1 false} \
    -display_option {Layers/M6 false} \
    $::env(PICTURE)
} else {
  save_image -resolution 0.3 \
    -display_option {Layers/M5 false} \
    -display_option {Layers/M6 false} \
    -display_option {{Heat Maps/Placement Density} true} \
    $::env(PICTURE)
}
