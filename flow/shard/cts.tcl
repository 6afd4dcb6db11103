source [file join [file dirname [info script]] common.tcl]
open_stage repair {SS FF}

set block [ord::get_db_block]
set clock_net [[$block findBTerm $::env(CLOCK_PORT)] getNet]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)

# SRAM clock pins leave the clock net before the tree and are hung on it afterwards, next to the
# registers of their collars. Every SRAM input needs 50 ps of hold, and left to the tree builder
# the SRAMs took a third more hold buffers.
set sram_clock_pins {}
foreach iterm [$clock_net getITerms] {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    lappend sram_clock_pins $iterm
  }
}
foreach iterm $sram_clock_pins {
  $iterm disconnect
}
puts "cts: [llength $sram_clock_pins] SRAM clock pins taken off $::env(CLOCK_PORT)"

estimate_parasitics -placement
clock_tree_synthesis -buf_list $::env(CTS_BUFFERS) {*}$::env(CTS_ARGS)

# A net is a leaf of the free-running tree if only buffers lie between it and the clock port.
proc ungated {net} {
  set clock_net [[[ord::get_db_block] findBTerm $::env(CLOCK_PORT)] getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq $clock_net} {
      return 1
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      return 0
    }
    set input [[$driver getInst] findITerm A]
    set net [$input getNet]
    if {$net eq "NULL"} {
      return 0
    }
  }
  return 0
}

proc distance {iterm net} {
  lassign [$iterm getAvgXY] - x0 y0
  lassign [[$net getFirstOutput] getAvgXY] - x1 y1
  return [expr {abs($x0 - $x1) + abs($y0 - $y1)}]
}

# free-running leaves, and the registers that each one clocks
set leaves {}
set registers {}
foreach inst [$block getInsts] {
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL" || [string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set net [$clock_pin getNet]
  if {$net eq "NULL" || [$net getFirstOutput] eq "NULL"} {
    continue
  }
  if {![dict exists $leaves $net]} {
    dict set leaves $net [ungated $net]
  }
  if {[dict get $leaves $net]} {
    lappend registers [$inst getName] $net
  }
}
set free_leaves [dict keys [dict filter $leaves value 1]]

# Each SRAM gets a clock buffer beside its clock pins, fed from the tree SRAM_CLOCK_LEVELS_UP levels
# above the nearest leaf of its own wrapper (the collar), so it is clocked with the registers around
# it or a little before them. The pins carry 25 fF each, and straight on a leaf they slowed its edge
# to over 150 ps. Where every collar register is gated, the nearest free-running leaf serves.
set sram_pins {}
foreach iterm $sram_clock_pins {
  dict lappend sram_pins [$iterm getInst] $iterm
}
set far 0.0
dict for {sram pins} $sram_pins {
  set name [$sram getName]
  set wrapper [string range $name 0 [string last . $name]]
  set candidates {}
  foreach {register net} $registers {
    if {[string equal -length [string length $wrapper] $wrapper $register]} {
      lappend candidates $net
    }
  }
  if {[llength $candidates]} {
    set candidates [lsort -unique $candidates]
  } else {
    set candidates $free_leaves
  }
  set leaf ""
  foreach net $candidates {
    set gap [distance [lindex $pins 0] $net]
    if {$leaf eq "" || $gap < $leaf_gap} {
      set leaf $net
      set leaf_gap $gap
    }
  }
  set feed $leaf
  for {set level 0} {$level < $::env(SRAM_CLOCK_LEVELS_UP) && $feed ne $clock_net} {incr level} {
    set feed [[[[$feed getFirstOutput] getInst] findITerm A] getNet]
  }
  set pin_names {}
  foreach iterm $pins {
    $iterm connect $feed
    lappend pin_names "$name/[[$iterm getMTerm] getName]"
  }

  lassign [[lindex $pins 0] getAvgXY] - x y
  set box [$sram getBBox]
  set side [expr {abs($x - [$box xMin]) < abs($x - [$box xMax]) ? -1 : 1}]
  set x [expr {[um $x] + $side * $::env(SRAM_CLOCK_BUFFER_OFFSET)}]
  insert_buffer -buffer_cell $::env(SRAM_CLOCK_BUFFER) -load_pins [get_pins $pin_names] \
    -location [list $x [um $y]] -buffer_name sram_clock -net_name sram_clock
  set far [expr {max($far, [um $leaf_gap])}]
  puts "cts: $name fed from [$feed getName] (leaf [$leaf getName], [format %.1f [um $leaf_gap]] um away)"
}
puts "cts: [dict size $sram_pins] SRAMs on their own clock buffers, farthest leaf [format %.1f $far] um"

estimate_parasitics -placement
follow_clock_tree
report_clock_skew
report_clock_latency

repair_timing -setup
repair_hold
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_stage
save_stage
