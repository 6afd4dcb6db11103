source [file join [file dirname [info script]] common.tcl]
open_stage floorplan

set block [ord::get_db_block]
lassign [box_um [$block getDieArea]] die_x0 die_y0 die_x1 die_y1

proc macro_box {name} {
  box_um [[[ord::get_db_block] findInst $name] getBBox]
}

# two macros with their pins facing each other across a channel centred on x
proc place_facing_pair {west east x channel top} {
  set master [[[ord::get_db_block] findInst $west] getMaster]
  set width [um [$master getWidth]]
  set y [expr {$top - [um [$master getHeight]]}]
  place_macro -macro_name $west -orientation MY -location [list [expr {$x - $channel / 2 - $width}] $y]
  place_macro -macro_name $east -orientation R0 -location [list [expr {$x + $channel / 2}] $y]
  lindex [macro_box $west] 1
}

# shard columns, the east one mirrored so that every shard has its links on the die edge
set shard [[ord::get_db] findMaster mmp_shard]
set shard_width [um [$shard getWidth]]
set shard_height [um [$shard getHeight]]
set west_x [expr {$die_x0 + $::env(EDGE_MARGIN)}]
set east_x [expr {$die_x1 - $::env(EDGE_MARGIN) - $shard_width}]
set south_y [expr {$die_y0 + $::env(EDGE_MARGIN)}]
set north_y [expr {$south_y + $shard_height + $::env(SHARD_CHANNEL)}]
place_macro -macro_name u_shard0 -orientation R0 -location [list $west_x $north_y]
place_macro -macro_name u_shard1 -orientation R0 -location [list $west_x $south_y]
place_macro -macro_name u_shard2 -orientation MY -location [list $east_x $north_y]
place_macro -macro_name u_shard3 -orientation MY -location [list $east_x $south_y]

# spine, from the keep-out down
set spine_x [expr {([lindex [macro_box u_shard0] 2] + [lindex [macro_box u_shard2] 0]) / 2}]
set channel $::env(SPINE_ROW_CHANNEL)
set membership [instances_of fakeram_256x128]
set banks [instances_of fakeregfile_64x64]
if {[llength $membership] != 4 || [llength $banks] != 8} {
  error "spine: [llength $membership] membership macros and [llength $banks] firm banks"
}

# north membership pair
set top [expr {$die_y1 - [lindex $::env(KEEPOUT_SIZE) 1] - $channel}]
set bottom [place_facing_pair {*}[lrange $membership 0 1] $spine_x $::env(MEMBERSHIP_PIN_CHANNEL) $top]

# firm banks in two rows, each row two facing pairs back to back on the centre line
set bank_width [um [[[ord::get_db] findMaster fakeregfile_64x64] getWidth]]
set pair_offset [expr {$::env(BANK_BACK_CHANNEL) / 2 + $bank_width + $::env(BANK_PIN_CHANNEL) / 2}]
foreach first {0 4} {
  set top [expr {$bottom - $channel}]
  place_facing_pair {*}[lrange $banks $first $first+1] [expr {$spine_x - $pair_offset}] $::env(BANK_PIN_CHANNEL) $top
  set bottom [place_facing_pair {*}[lrange $banks $first+2 $first+3] [expr {$spine_x + $pair_offset}] $::env(BANK_PIN_CHANNEL) $top]
}

# south membership pair; the AXI slave, TAP, BIST controller and reset synchronizers go below it
set top [expr {$bottom - $channel}]
place_facing_pair {*}[lrange $membership 2 3] $spine_x $::env(MEMBERSHIP_PIN_CHANNEL) $top

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}

save_stage
