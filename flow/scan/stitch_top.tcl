source [file join [file dirname [info script]] chains.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chains 16
set shard_chains 4
set clock [scan_setting SCAN_CLOCK clk]
set step [expr {round([scan_setting SCAN_WALK_STEP_UM 4] * $dbu)}]
set first_stage [scan_setting SCAN_SYNC_FIRST_STAGE {(^|\.)u_[A-Za-z0-9_]*sync\.stage1[^0-9]}]
set report_file [scan_setting SCAN_REPORT [file join [scan_setting BUILD .] reports scan_stitch.rpt]]

# flops by clock, the core clock last so that every segment ends on it
set skipped [scan_setting SCAN_SKIP_CLOCKS tck]
set by_clock {}
foreach flop [scan_flops $block] {
  if {[lindex $flop 3] ni $skipped} {
    dict lappend by_clock [lindex $flop 3] $flop
  }
}
if {[dict exists $by_clock ""]} {
  error "scan: no clock port found for [llength [dict get $by_clock {}]] scan flops, first [[lindex [dict get $by_clock {}] 0 0] getName]"
}
if {![dict exists $by_clock $clock]} {
  error "scan: no scan flops on $clock"
}
set clocks [concat [lsearch -all -inline -not -exact [lsort [dict keys $by_clock]] $clock] [list $clock]]

# one run for each clock, each run starting next to the end of the one before
set order {}
foreach name $clocks {
  set walk [scan_walk [dict get $by_clock $name] $step]
  if {[llength $order] == 0} {
    set run [scan_open $walk]
  } else {
    lassign [lrange [lindex $order end] 1 2] x y
    set nearest 0
    set nearest_distance inf
    set i 0
    foreach flop $walk {
      set distance [expr {abs([lindex $flop 1] - $x) + abs([lindex $flop 2] - $y)}]
      if {$distance < $nearest_distance} {
        set nearest $i
        set nearest_distance $distance
      }
      incr i
    }
    set run [concat [lrange $walk $nearest end] [lrange $walk 0 [expr {$nearest - 1}]]]
  }
  lappend order {*}[scan_pair_synchronizers $run $first_stage]
}
set pieces [scan_split $order $chains]
foreach piece $pieces {
  if {[lindex $piece end 3] ne $clock} {
    error "scan: a top segment would end on [lindex $piece end 3], which has more flops than a segment holds"
  }
}

# chain K enters shard K/4 at scan_in[K mod 4]. pieces are given to chains so that the sum of the
# distances from a piece's last flop to its shard pin is small: first greedily, then by swapping
# pairs while that helps. a piece is turned round if its first flop is the nearer, unless it
# changes clock, because it must end on the core clock.
proc shard_pin {block chain shard_chains} {
  set shard [$block findInst u_shard[expr {$chain / $shard_chains}]]
  if {$shard eq "NULL"} {
    error "scan: no shard instance for chain $chain"
  }
  set pin [$shard findITerm "scan_in\[[expr {$chain % $shard_chains}]\]"]
  list $pin {*}[scan_center [$pin getBBox]]
}

set cost {}
set choices {}
set index 0
foreach piece $pieces {
  set fixed [expr {[lindex $piece 0 3] ne [lindex $piece end 3]}]
  for {set chain 0} {$chain < $chains} {incr chain} {
    lassign [shard_pin $block $chain $shard_chains] pin x y
    set to_end [expr {abs([lindex $piece end 1] - $x) + abs([lindex $piece end 2] - $y)}]
    set to_start [expr {abs([lindex $piece 0 1] - $x) + abs([lindex $piece 0 2] - $y)}]
    set reversed [expr {!$fixed && $to_start < $to_end}]
    dict set cost $index $chain [list [expr {$reversed ? $to_start : $to_end}] $reversed]
    lappend choices [list [expr {$reversed ? $to_start : $to_end}] $index $chain]
  }
  incr index
}
set chain_piece {}
set taken {}
foreach choice [lsort -integer -index 0 $choices] {
  lassign $choice distance index chain
  if {[dict exists $chain_piece $chain] || [dict exists $taken $index]} continue
  dict set chain_piece $chain $index
  dict set taken $index 1
}
set improved 1
while {$improved} {
  set improved 0
  for {set a 0} {$a < $chains} {incr a} {
    for {set b [expr {$a + 1}]} {$b < $chains} {incr b} {
      set pa [dict get $chain_piece $a]
      set pb [dict get $chain_piece $b]
      set now [expr {[lindex [dict get $cost $pa $a] 0] + [lindex [dict get $cost $pb $b] 0]}]
      set swapped [expr {[lindex [dict get $cost $pb $a] 0] + [lindex [dict get $cost $pa $b] 0]}]
      if {$swapped < $now} {
        dict set chain_piece $a $pb
        dict set chain_piece $b $pa
        set improved 1
      }
    }
  }
}
set piece_of {}
dict for {chain index} $chain_piece {
  set piece [lindex $pieces $index]
  dict set piece_of $chain [expr {[lindex [dict get $cost $index $chain] 1] ? [lreverse $piece] : $piece}]
}

# stitch: scan_in port, flops with a lockup at each clock change, lockup on clk, shard scan_in
set lines {}
set latches 0
set all_hops {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set order [dict get $piece_of $chain]
  lassign [shard_pin $block $chain $shard_chains] pin pin_x pin_y
  set in_net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set old_net [$pin getNet]
  $pin disconnect
  if {$old_net ne "NULL" && $old_net ne $in_net} {
    scan_drop_buffers $old_net
  }

  set net $in_net
  set previous {}
  set changes 0
  foreach flop $order {
    if {$previous ne {} && [lindex $previous 3] ne [lindex $flop 3]} {
      set clock_net [[$block findBTerm [lindex $previous 3]] getNet]
      set latch [scan_lockup $block scan_lockup_clock_$chain $clock_net $net \
        [expr {([lindex $previous 1] + [lindex $flop 1]) / 2}] [expr {([lindex $previous 2] + [lindex $flop 2]) / 2}]]
      set net [scan_output_net $block $latch Q]
      incr latches
      incr changes
    }
    scan_connect [lindex $flop 0] SI $net
    set net [scan_output_net $block [lindex $flop 0] QN]
    set previous $flop
  }
  set latch [scan_lockup $block scan_lockup_shard_$chain [[$block findBTerm $clock] getNet] $net $pin_x $pin_y]
  set shard_net [odb::dbNet_create $block scan_shard_in_$chain]
  scan_connect $latch Q $shard_net
  $pin connect $shard_net
  incr latches

  set out_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set hops [scan_hops $order]
  lappend all_hops {*}$hops
  lassign [scan_center [$latch getBBox]] latch_x latch_y
  lappend lines [format "chain %2d  top flops %4d  clocks %s  lockups %d  max hop %6s um  last to lockup %6s um  shard pin %s" \
    $chain [llength $order] [join [lsort -unique [lmap flop $order {lindex $flop 3}]] ,] [expr {$changes + 1}] \
    [scan_um [tcl::mathfunc::max 0 {*}$hops]] \
    [scan_um [expr {abs([lindex $order end 1] - $latch_x) + abs([lindex $order end 2] - $latch_y)}]] \
    [[$pin getInst] getName]/[[$pin getMTerm] getName]]
}

set sorted [lsort -integer $all_hops]
set count [llength $sorted]
lappend lines [format "flops %d  chains %d  lockup latches %d  hop median %s um  99th percentile %s um  max %s um" \
  [llength [concat {*}$pieces]] $chains $latches [scan_um [lindex $sorted [expr {$count / 2}]]] \
  [scan_um [lindex $sorted [expr {$count * 99 / 100}]]] [scan_um [lindex $sorted end]]]

file mkdir [file dirname $report_file]
set channel [open $report_file w]
puts $channel [join $lines \n]
close $channel
foreach line $lines {
  puts "scan: $line"
}
