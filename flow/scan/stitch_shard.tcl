source [file join [file dirname [info script]] chains.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set segments 4
set clock [scan_setting SCAN_CLOCK clk]
set max_hop [expr {[scan_setting SCAN_MAX_HOP_UM 30] * $dbu}]
set step [expr {round([scan_setting SCAN_WALK_STEP_UM 4] * $dbu)}]
set report_file [scan_setting SCAN_REPORT [file join [scan_setting BUILD .] reports scan_stitch.rpt]]

set flops [scan_flops $block]
foreach flop $flops {
  if {[lindex $flop 3] ne $clock} {
    error "scan: [[lindex $flop 0] getName] is clocked from '[lindex $flop 3]', not $clock"
  }
}

# one walk over all flops keeps every island of flops reachable. it is opened at its longest hop
# and cut into equal segments, so the segment ends fall where the walk does and not at the pins.
set pieces [scan_split [scan_open [scan_walk $flops $step]] $segments]

set clock_net [[$block findBTerm $clock] getNet]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set lines {}
set all_hops {}
set latches 0
for {set i 0} {$i < $segments} {incr i} {
  set order [lindex $pieces $i]

  # scan_in, flops, lockup latch, scan_out
  set in_net [[$block findBTerm "scan_in\[$i\]"] getNet]
  set out_net [[$block findBTerm "scan_out\[$i\]"] getNet]
  set last_net [scan_stitch $block $order $in_net]
  lassign [scan_port_center $block "scan_out\[$i\]"] out_x out_y
  set latch [scan_lockup $block scan_lockup_out_$i $clock_net $last_net $out_x [expr {$out_y + ($i - $segments / 2) * $row_height}]]
  scan_free_port $block $out_net
  scan_connect $latch Q $out_net
  incr latches

  # hops
  set hops [scan_hops $order]
  lappend all_hops {*}$hops
  set long [llength [lmap hop $hops {if {$hop > $max_hop} {set hop} else continue}]]
  lassign [scan_port_center $block "scan_in\[$i\]"] in_x in_y
  lassign [lrange [lindex $order 0] 1 2] first_x first_y
  lassign [lrange [lindex $order end] 1 2] last_x last_y
  lassign [scan_center [$latch getBBox]] latch_x latch_y
  lappend lines [format "segment %d  flops %5d  max hop %6s um  hops over %s um %d  scan_in to first %6s um  last to lockup %6s um" \
    $i [llength $order] [scan_um [tcl::mathfunc::max {*}$hops]] [scan_um $max_hop] $long \
    [scan_um [expr {abs($first_x - $in_x) + abs($first_y - $in_y)}]] \
    [scan_um [expr {abs($last_x - $latch_x) + abs($last_y - $latch_y)}]]]
  foreach hop $hops flop [lrange $order 1 end] {
    if {$hop > $max_hop} {
      lappend lines "  hop of [scan_um $hop] um into [[lindex $flop 0] getName] at [scan_um [lindex $flop 1]] [scan_um [lindex $flop 2]]"
    }
  }
}

set sorted [lsort -integer $all_hops]
set count [llength $sorted]
lappend lines [format "flops %d  segments %d  lockup latches %d  hop median %s um  99th percentile %s um  max %s um" \
  [llength $flops] $segments $latches [scan_um [lindex $sorted [expr {$count / 2}]]] \
  [scan_um [lindex $sorted [expr {$count * 99 / 100}]]] [scan_um [lindex $sorted end]]]

file mkdir [file dirname $report_file]
set channel [open $report_file w]
puts $channel [join $lines \n]
close $channel
foreach line $lines {
  puts "scan: $line"
}
