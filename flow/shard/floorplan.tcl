source [file join [file dirname [info script]] common.tcl]

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_libraries
read_verilog $::env(SYNTH_DIR)/$::env(DESIGN).v
link_design $::env(DESIGN)
read_sdc $::env(SDC_FILE)

# area after the scan swap
set db [ord::get_db]
set scan [$db findMaster $::env(SCAN_FLOP)]
set scan_area [expr {[um [$scan getWidth]] * [um [$scan getHeight]]}]
set cell_area 0.0
set macro_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[string match $::env(PLAIN_FLOPS) [$master getName]]} {
    set cell_area [expr {$cell_area + $scan_area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# taps come on top, one per row every TAP_DISTANCE
set tap [$db findMaster $::env(TAP_CELL)]
set row_height [um [$tap getHeight]]
set tap_area [expr {[um [$tap getWidth]] * $row_height}]
set utilization [expr {$::env(CORE_UTILIZATION) / 100.0}]
set core_area [expr {($cell_area + $macro_area) / $utilization}]
set side [expr {sqrt($core_area)}]
set taps [expr {($side / $row_height) * ($side / $::env(TAP_DISTANCE) + 2)}]
set core_area [expr {($cell_area + $macro_area + $taps * $tap_area) / $utilization}]

# The core is fixed in config.mk once the top plans with it; without a size it follows from the
# area. The width must hold the macro rows of macros.tcl (membership pair, channel, two bank pairs
# and the spine-side strip), and the height the membership column, the class tables and the link
# pins between them.
lassign [master_size [$db findMaster fakeram7_64x256]] member_width member_height
lassign [master_size [$db findMaster fakeregfile_128x64]] bank_width bank_height
lassign [master_size [$db findMaster fakeram7_256x32]] table_width table_height
set channel $::env(MACRO_CHANNEL)
set least_width [expr {2 * $member_width + 2 * $channel + 2 * (2 * $bank_width + $channel) + $channel}]
set least_height [expr {2 * $member_height + $table_height + $::env(LINK_PIN_SPAN)}]

# snapped to 1.08 um, which is whole sites and whole rows
set grid 1.08
if {$::env(CORE_WIDTH) ne "" && $::env(CORE_HEIGHT) ne ""} {
  set width $::env(CORE_WIDTH)
  set height $::env(CORE_HEIGHT)
} else {
  set width [expr {$grid * ceil(max($least_width, sqrt($core_area)) / $grid)}]
  set height [expr {$grid * round(max($least_height, $core_area / $width) / $grid)}]
}
if {$width < $least_width || $height < $least_height} {
  error "a core of $width x $height um can't hold the macros, which need $least_width x $least_height um"
}
puts [format "core: cells %.0f um2, macros %.0f um2, taps %.0f um2 -> %.2f x %.2f um (%.1f%%)" \
  $cell_area $macro_area [expr {$taps * $tap_area}] $width $height \
  [expr {100.0 * ($cell_area + $macro_area + $taps * $tap_area) / ($width * $height)}]]

set margin 1.08
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 [expr {$width + 2 * $margin}] [expr {$height + 2 * $margin}]] \
  -core_area [list $margin $margin [expr {$width + $margin}] [expr {$height + $margin}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

save_stage
