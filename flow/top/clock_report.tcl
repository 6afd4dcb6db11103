source [file join [file dirname [info script]] common.tcl]

set stage $::env(REPORT_STAGE)
set spef $::env(BUILD)/$stage.spef
read_corner_libraries
read_db $::env(BUILD)/$stage.odb
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
if {[file exists $spef]} {
  read_spef $spef
  set parasitics "extracted ($spef)"
} elseif {$stage in {grt drt fill final}} {
  estimate_parasitics -global_routing
  set parasitics "global routes"
} else {
  estimate_parasitics -placement
  set parasitics "placement"
}
follow_clock_tree

set lines [list "stage $stage, parasitics from $parasitics"]
set failures {}
proc line {text} {
  lappend ::lines $text
}
proc check {passed text} {
  if {$passed} {
    line "PASS $text"
  } else {
    line "FAIL $text"
    lappend ::failures $text
  }
}
proc finish {} {
  line [expr {[llength $::failures] ? "FAIL clock report: [llength $::failures] of its checks failed" : "PASS clock report"}]
  set channel [open $::env(REPORT_FILE) w]
  puts $channel [join $::lines \n]
  close $channel
  puts [join $::lines \n]
  exit [expr {[llength $::failures] > 0}]
}

# every clock port drives buffers only
set block [ord::get_db_block]
set built 1
foreach clock {clk aclk tck} {
  set sinks 0
  foreach iterm [[[$block findBTerm $clock] getNet] getITerms] {
    if {![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      incr sinks
    }
  }
  if {$sinks} {
    check 0 "$clock has no tree: its port drives $sinks cells other than buffers"
    set built 0
  }
}
if {!$built} {
  finish
}

# shard port registers against the spine registers' mean, from the latencies of the shard's views
set mean [spine_mean]
line [format "spine registers' mean arrival: %.1f ps at SS, %.1f ps at FF" [dict get $mean SS] [dict get $mean FF]]
set latencies [dict create SS [port_latencies $::env(SHARD_SS_PORTS)] FF [port_latencies $::env(SHARD_FF_PORTS)]]
line [format "shard port register latency: %.1f to %.1f ps at SS, %.1f to %.1f ps at FF" \
  {*}[dict get $latencies SS] {*}[dict get $latencies FF]]
line [format "%-9s %-22s %9s %9s %17s %17s" shard tap "pin SS" "pin FF" "registers SS" "registers FF"]
foreach shard {u_shard0 u_shard1 u_shard2 u_shard3} {
  set window [shard_window $shard $mean $latencies]
  line [format "%-9s %-22s %9.1f %9.1f %+8.1f %+8.1f %+8.1f %+8.1f" $shard \
    [[[$block findInst clk_tap_$shard] getMaster] getName] [arrival clk $shard/clk SS] [arrival clk $shard/clk FF] \
    {*}[dict get $window SS] {*}[dict get $window FF]]
  foreach corner {SS FF} {
    lassign [dict get $window $corner] earliest latest
    check [expr {max(abs($earliest), abs($latest)) <= $::env(CLOCK_OFFSET_LIMIT)}] \
      [format "%s port registers %+.1f to %+.1f ps from the spine's mean at %s (limit %s ps)" \
        $shard $earliest $latest $corner $::env(CLOCK_OFFSET_LIMIT)]
  }
}

# SRAM clock pins and aclk, against the same mean
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || [$master getName] eq "mmp_shard"} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || ![regexp {clk$} [[$iterm getMTerm] getName]]} continue
    set pin [$inst getName]/[[$iterm getMTerm] getName]
    line [format "SRAM %s: %+.1f ps at SS, %+.1f ps at FF from the spine's mean" [string map {\\ {}} $pin] \
      [expr {[arrival clk $pin SS] - [dict get $mean SS]}] [expr {[arrival clk $pin FF] - [dict get $mean FF]}]]
  }
}
set aclk {}
dict for {corner pins} [::clock_arrival::sinks aclk] {
  dict set aclk $corner [expr {[tcl::mathop::+ {*}[dict values $pins]] / [dict size $pins]}]
}
line [format "aclk registers' mean arrival: %.1f ps at SS, %.1f ps at FF" [dict get $aclk SS] [dict get $aclk FF]]

# scan_en buffer tree
set levels 0
set buffers 0
set widest 0
set nets [list [[$block findBTerm scan_en] getNet]]
while {[llength $nets]} {
  set next {}
  foreach net $nets {
    set loads 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      incr loads
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]]} {
        incr buffers
        lappend next [[$inst findITerm Y] getNet]
      }
    }
    set widest [expr {max($widest, $loads)}]
  }
  if {[llength $next]} {
    incr levels
  }
  set nets $next
}
line "scan_en tree: $buffers buffers in $levels levels, largest fanout $widest"
check [expr {$buffers > 0}] "scan_en has a buffer tree"

# hold buffers and threshold voltages
set cell_area 0.0
set hold_area 0.0
set hold_count 0
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock] || [$master getType] ne "CORE" || [string match TAPCELL* $name] || [string match FILLER* $name]} continue
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  set cell_area [expr {$cell_area + $area}]
  incr cells
  if {[string match *_SL $name]} {
    incr slvt
  }
  if {[string match hold* [$inst getName]]} {
    incr hold_count
    set hold_area [expr {$hold_area + $area}]
  }
}
set hold_share [expr {100.0 * $hold_area / $cell_area}]
set slvt_share [expr {100.0 * $slvt / $cells}]
line [format "cells %d, area %.1f um2" $cells $cell_area]
check [expr {$hold_share < $::env(MAX_HOLD_BUFFER_PCT)}] [format "hold buffers %d, %.1f um2, %.2f%% of cell area (limit under %s%%)" \
  $hold_count $hold_area $hold_share $::env(MAX_HOLD_BUFFER_PCT)]
check [expr {$slvt_share <= $::env(MAX_SLVT_PCT)}] [format "SLVT cells %d, %.2f%% of cells (limit %s%%)" $slvt $slvt_share $::env(MAX_SLVT_PCT)]

finish
