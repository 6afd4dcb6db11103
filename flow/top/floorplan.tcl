source [file join [file dirname [info script]] common.tcl]

read_lefs
read_libraries
read_verilog $::env(SYNTH_DIR)/$::env(DESIGN).v
link_design $::env(DESIGN)
read_sdc $::env(SDC_FILE)

foreach inst [[ord::get_db_block] getInsts] {
  foreach pattern $::env(DONT_TOUCH_INSTANCES) {
    if {[string match $pattern [$inst getName]]} {
      $inst setDoNotTouch 1
      puts "dont_touch: [$inst getName]"
    }
  }
}

# two shard columns with the spine between them; the spine is as wide as the
# keep-out and its two channels
set shard [[ord::get_db] findMaster mmp_shard]
set shard_width [um [$shard getWidth]]
set shard_height [um [$shard getHeight]]
lassign $::env(KEEPOUT_SIZE) keepout_width keepout_height
set spine_width [expr {$keepout_width + 2 * $::env(KEEPOUT_CHANNEL)}]
set width [expr {2 * $::env(EDGE_MARGIN) + 2 * $shard_width + $spine_width}]
set height [expr {2 * $::env(EDGE_MARGIN) + 2 * $shard_height + $::env(SHARD_CHANNEL)}]

# whole sites across, whole row pairs up
set width [expr {0.216 * ceil($width / 0.216)}]
set height [expr {0.54 * ceil($height / 0.54)}]
puts [format "die: shard %.2f x %.2f um, spine %.2f um -> %.3f x %.3f um" \
  $shard_width $shard_height $spine_width $width $height]
initialize_floorplan -site $::env(SITE) -die_area [list 0 0 $width $height] -core_area [list 0 0 $width $height]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

save_stage
