source [file join [file dirname [info script]] common.tcl]
open_stage repair 1
set parasitics placement

set block [ord::get_db_block]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)

proc add_buffer {name master_name x y} {
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master_name] $name]
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus PLACED
  return $inst
}

proc drive {inst loads} {
  set net [odb::dbNet_create [ord::get_db_block] [$inst getName]_y]
  $net setSigType CLOCK
  [$inst findITerm Y] connect $net
  foreach load $loads {
    $load connect $net
  }
  return $net
}

# clk sinks: shards, SRAMs, and the registers and clock gates of the spine
set clock_net [[$block findBTerm clk] getNet]
set shard_pins {}
set sram_pins {}
set spine_pins {}
foreach iterm [$clock_net getITerms] {
  set master [[$iterm getInst] getMaster]
  if {[$master getName] eq "mmp_shard"} {
    dict set shard_pins [[$iterm getInst] getName] $iterm
  } elseif {[$master isBlock]} {
    lappend sram_pins $iterm
  } else {
    lappend spine_pins $iterm
  }
}
foreach iterm [concat [dict values $shard_pins] $sram_pins $spine_pins] {
  $iterm disconnect
}
puts "cts: clk has [dict size $shard_pins] shard pins, [llength $sram_pins] SRAM pins and [llength $spine_pins] spine sinks"

# trunk up the spine's centre line: the pin, the south shards' clock pins, the spine's registers
# and the north shards' clock pins
lassign [box_um [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]] pin_x0 pin_y0 pin_x1 pin_y1
set centre_x [expr {($pin_x0 + $pin_x1) / 2}]
set sum_y 0.0
foreach iterm $spine_pins {
  set sum_y [expr {$sum_y + [lindex [pin_xy $iterm] 1]}]
}
set spine_y [expr {$sum_y / [llength $spine_pins]}]
set south_y [expr {([lindex [pin_xy [dict get $shard_pins u_shard1]] 1] + [lindex [pin_xy [dict get $shard_pins u_shard3]] 1]) / 2}]
set north_y [expr {([lindex [pin_xy [dict get $shard_pins u_shard0]] 1] + [lindex [pin_xy [dict get $shard_pins u_shard2]] 1]) / 2}]

# A node halfway north keeps the longest span short. On one wire of 170 um the north shards were
# 20 ps later against the spine at FF than at SS, since a wire does not scale with the corner.
# The north branch still carries some 27 ps of wire, so its two buffers have the higher threshold,
# whose delay grows more from FF to SS, and the branch then scales with the corners as the
# chains of the spine and the south shards do.
set trunk {}
foreach {name y master} [list clk_trunk_0 [expr {$pin_y1 + 2}] $::env(TRUNK_BUFFER) clk_trunk_1 $south_y $::env(TRUNK_BUFFER) \
  clk_trunk_2 $spine_y $::env(TRUNK_BUFFER) clk_trunk_3 [expr {($spine_y + $north_y) / 2}] $::env(NORTH_TRUNK_BUFFER) \
  clk_trunk_4 $north_y $::env(NORTH_TRUNK_BUFFER)] {
  lappend trunk [add_buffer $name $master $centre_x $y]
}
[[lindex $trunk 0] findITerm A] connect $clock_net

# taps: each shard's next to its clock pin, the spine's under the tree
set taps {}
dict for {shard iterm} $shard_pins {
  lassign [pin_xy $iterm] x y
  set box [[$iterm getInst] getBBox]
  set side [expr {abs([ord::microns_to_dbu $x] - [$box xMax]) < abs([ord::microns_to_dbu $x] - [$box xMin]) ? 1 : -1}]
  set tap [add_buffer clk_tap_$shard $::env(TAP_BUFFER) [expr {$x + $side * $::env(CLOCK_PIN_OFFSET)}] $y]
  drive $tap [list $iterm]
  dict set taps $shard $tap
}
set spine_tap [add_buffer clk_tap_spine $::env(TRUNK_BUFFER) $centre_x $spine_y]
set spine_net [drive $spine_tap $spine_pins]

set tap_input {}
dict for {shard tap} $taps {
  dict set tap_input $shard [$tap findITerm A]
}
drive [lindex $trunk 0] [list [[lindex $trunk 1] findITerm A]]
drive [lindex $trunk 1] [list [[lindex $trunk 2] findITerm A] [dict get $tap_input u_shard1] [dict get $tap_input u_shard3]]
drive [lindex $trunk 2] [list [[lindex $trunk 3] findITerm A] [$spine_tap findITerm A]]
drive [lindex $trunk 3] [list [[lindex $trunk 4] findITerm A]]
drive [lindex $trunk 4] [list [dict get $tap_input u_shard0] [dict get $tap_input u_shard2]]
global_connect
detailed_placement
puts [format "cts: trunk at x %.2f um, taps at y %.2f (south shards), %.2f (spine) and %.2f um (north shards)" $centre_x $south_y $spine_y $north_y]

# Trees under the spine tap and on aclk and tck. The nets behind the spine's clock gates are left
# to the gates: given their own trees, they were not balanced against the spine's and came up to
# 170 ps late.
set tree_nets [list [$spine_net getName] [[[$block findBTerm aclk] getNet] getName] [[[$block findBTerm tck] getNet] getName]]
estimate_parasitics -placement
clock_tree_synthesis -buf_list $::env(CTS_BUFFERS) -clk_nets $tree_nets {*}$::env(CTS_ARGS)

# A clock of a few registers can be left with no tree, which sign-off fails: give it a buffer.
foreach clock {clk aclk tck} {
  set net [[$block findBTerm $clock] getNet]
  set drives_registers 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set drives_registers 1
    }
  }
  if {$drives_registers} {
    insert_buffer -buffer_cell $::env(TAP_BUFFER) -net $net -buffer_name ${clock}_root -net_name ${clock}_root
    puts "cts: $clock had no tree, root buffer added"
  }
}

# Clock gates of more than 32 registers are split in two along the registers' longer spread. A
# profile's gate drove 56 registers with 83 ps of clock-pin slew at TT, against 60, and a tree of
# its own below the gate came late against the spine's.
proc place_at_centre {inst iterms} {
  set xs [lmap iterm $iterms {lindex [pin_xy $iterm] 0}]
  set ys [lmap iterm $iterms {lindex [pin_xy $iterm] 1}]
  set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus PLACED
}

set split_limit 32
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set gated [[$inst findITerm GCLK] getNet]
  set sinks [lsearch -all -inline -not [$gated getITerms] [$inst findITerm GCLK]]
  if {[llength $sinks] <= $split_limit} {
    continue
  }
  set xs [lmap iterm $sinks {lindex [pin_xy $iterm] 0}]
  set ys [lmap iterm $sinks {lindex [pin_xy $iterm] 1}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set sinks [lsort -real -index 1 [lmap iterm $sinks {list $iterm [lindex [pin_xy $iterm] $axis]}]]
  set sinks [lmap pair $sinks {lindex $pair 0}]
  set half [expr {[llength $sinks] / 2}]

  set clone [odb::dbInst_create $block [$inst getMaster] "[$inst getName]_split"]
  foreach term {CLK ENA SE} {
    set input [[$inst findITerm $term] getNet]
    if {$input ne "NULL"} {
      [$clone findITerm $term] connect $input
    }
  }
  set net [odb::dbNet_create $block "[$gated getName]_split"]
  $net setSigType CLOCK
  [$clone findITerm GCLK] connect $net
  foreach iterm [lrange $sinks $half end] {
    $iterm disconnect
    $iterm connect $net
  }
  place_at_centre $inst [lrange $sinks 0 [expr {$half - 1}]]
  place_at_centre $clone [lrange $sinks $half end]
  puts "cts: [$inst getName] split, [llength $sinks] registers"
}
global_connect

# A net is a free-running leaf if only buffers lie between it and the spine tap.
proc free_running {net spine_net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    if {$net eq $spine_net} {
      return 1
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
    if {$net eq "NULL"} {
      return 0
    }
  }
  return 0
}

set leaves {}
foreach inst [$block getInsts] {
  set pin [$inst findITerm CLK]
  if {$pin eq "NULL" || [string match ICG* [[$inst getMaster] getName]] || [$pin getNet] eq "NULL"} {
    continue
  }
  set net [$pin getNet]
  if {$net eq $spine_net || [dict exists $leaves $net]} {
    continue
  }
  if {[free_running $net $spine_net]} {
    dict set leaves $net [[$net getFirstOutput] getInst]
  }
}
puts "cts: [dict size $leaves] free-running leaves under the spine tap"

# Each SRAM is clocked by a buffer of its own beside its clock pins, fed from the net ahead of the
# nearest free-running leaf, so that it sees the registers' edge. On the tree builder's macro
# tree the SRAMs were clocked well ahead of their registers, and every SRAM input needed hold
# buffers.
set by_sram {}
foreach iterm $sram_pins {
  dict lappend by_sram [$iterm getInst] $iterm
}
set sram_buffers {}
dict for {sram pins} $by_sram {
  lassign [pin_xy [lindex $pins 0]] x y
  set nearest ""
  dict for {net driver} $leaves {
    lassign [box_um [$driver getBBox]] x0 y0 x1 y1
    set gap [expr {abs(($x0 + $x1) / 2 - $x) + abs(($y0 + $y1) / 2 - $y)}]
    if {$nearest eq "" || $gap < $nearest_gap} {
      set nearest $driver
      set nearest_gap $gap
    }
  }
  set feed [[$nearest findITerm A] getNet]
  set names {}
  foreach iterm $pins {
    $iterm connect $feed
    lappend names "[$sram getName]/[[$iterm getMTerm] getName]"
  }
  set box [$sram getBBox]
  set side [expr {abs([ord::microns_to_dbu $x] - [$box xMin]) < abs([ord::microns_to_dbu $x] - [$box xMax]) ? -1 : 1}]
  lappend sram_buffers [insert_buffer -buffer_cell $::env(SRAM_CLOCK_BUFFER) -load_pins [get_pins $names] \
    -location [list [expr {$x + $side * $::env(CLOCK_PIN_OFFSET)}] $y] -buffer_name clk_sram -net_name clk_sram]
  puts [format "cts: %s on %s, next to the leaf of %s (%.1f um)" [$sram getName] [$feed getName] [$nearest getName] $nearest_gap]
}

estimate_parasitics -placement
follow_clock_tree

balance_clocks

detailed_placement
estimate_parasitics -placement
follow_clock_tree
report_clock_skew -digits 1
report_clock_latency -digits 1

repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
repair_hold
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_stage
save_stage
