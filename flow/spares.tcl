# Spare-cell clusters for metal-only ECOs, added after the chains are stitched so that no spare
# joins a chain. A cluster goes into each square of SPARE_PITCH that holds free rows, at the row
# point nearest the square's centre, and more go where a point is still farther than SPARE_REACH
# from every cluster. Every spare input is tied low; outputs stay open.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set pitch [expr {$::env(SPARE_PITCH) * $dbu}]
set reach [expr {$::env(SPARE_REACH) * $dbu}]
set prefix $::env(SPARE_PREFIX)

# Points on the free rows, every SPARE_STEP along a row and every fourth row, stand for the
# cells: the edge strips get their port buffers and hold cells only after this stage, and the
# cells of a global placement still lie over the blocks.
set step [expr {$::env(SPARE_STEP) * $dbu}]
set obstacles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend obstacles [$inst getBBox]
  }
}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    lappend obstacles [$blockage getBBox]
  }
}
set xs {}
set ys {}
set row_number 0
foreach row [$block getRows] {
  if {[incr row_number] % 4} {
    continue
  }
  set box [$row getBBox]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  for {set x [expr {[$box xMin] + $step / 2}]} {$x < [$box xMax]} {set x [expr {$x + $step}]} {
    set free 1
    foreach obstacle $obstacles {
      if {$x >= [$obstacle xMin] && $x <= [$obstacle xMax] && $y >= [$obstacle yMin] && $y <= [$obstacle yMax]} {
        set free 0
        break
      }
    }
    if {$free} {
      lappend xs $x
      lappend ys $y
    }
  }
}
set points [llength $xs]
set core [$block getCoreArea]
set core_x [$core xMin]
set core_y [$core yMin]
puts "spares: $points points on free rows"

# points by square
array set square {}
for {set i 0} {$i < $points} {incr i} {
  set key [expr {int(([lindex $xs $i] - $core_x) / $pitch)}],[expr {int(([lindex $ys $i] - $core_y) / $pitch)}]
  lappend square($key) $i
}

set covered [lrepeat $points 0]
set anchors {}
proc spare_cover {x y} {
  upvar covered covered xs xs ys ys reach reach points points
  set limit [expr {double($reach) * $reach}]
  for {set i 0} {$i < $points} {incr i} {
    set dx [expr {[lindex $xs $i] - $x}]
    set dy [expr {[lindex $ys $i] - $y}]
    if {$dx * $dx + $dy * $dy <= $limit} {
      lset covered $i 1
    }
  }
}

foreach key [lsort -dictionary [array names square]] {
  lassign [split $key ,] column row
  set centre_x [expr {$core_x + ($column + 0.5) * $pitch}]
  set centre_y [expr {$core_y + ($row + 0.5) * $pitch}]
  set best -1
  set best_distance inf
  foreach i $square($key) {
    set distance [expr {hypot([lindex $xs $i] - $centre_x, [lindex $ys $i] - $centre_y)}]
    if {$distance < $best_distance} {
      set best $i
      set best_distance $distance
    }
  }
  lappend anchors [list [lindex $xs $best] [lindex $ys $best]]
  spare_cover [lindex $xs $best] [lindex $ys $best]
}
set gridded [llength $anchors]

# squares whose rows lie at their edges leave some points uncovered
for {set i 0} {$i < $points} {incr i} {
  if {![lindex $covered $i]} {
    lappend anchors [list [lindex $xs $i] [lindex $ys $i]]
    spare_cover [lindex $xs $i] [lindex $ys $i]
  }
}
puts "spares: [llength $anchors] clusters, [expr {[llength $anchors] - $gridded}] of them for rows at square edges"

# nearest row site, left for detailed placement to legalize
proc spare_place {block inst x y} {
  set best ""
  set best_distance inf
  foreach row [$block getRows] {
    set box [$row getBBox]
    set dx [expr {max([$box xMin] - $x, 0, $x - [$box xMax])}]
    set dy [expr {max([$box yMin] - $y, 0, $y - [$box yMax])}]
    if {$dx + $dy < $best_distance} {
      set best $row
      set best_distance [expr {$dx + $dy}]
    }
  }
  set box [$best getBBox]
  set site [$best getSpacing]
  set width [[$inst getMaster] getWidth]
  set column [expr {round(double($x - [$box xMin] - $width / 2) / $site)}]
  set column [expr {max(0, min($column, ([$box xMax] - [$box xMin] - $width) / $site))}]
  $inst setOrient [$best getOrient]
  $inst setLocation [expr {[$box xMin] + $column * $site}] [$box yMin]
  $inst setPlacementStatus PLACED
}

# the cells of each cluster
set db [ord::get_db]
set tie_master [$db findMaster $::env(SPARE_TIE_LOW)]
set tie_fanout $::env(SPARE_TIE_FANOUT)
set added 0
set cluster 0
foreach anchor $anchors {
  lassign $anchor x y
  set inputs {}
  set untouched {}
  foreach {master_name count} $::env(SPARE_CELLS) {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      error "spares: no cell $master_name"
    }
    set kind [string tolower [lindex [split $master_name _] 0]]
    for {set n 0} {$n < $count} {incr n} {
      set inst [odb::dbInst_create $block $master ${prefix}${cluster}_${kind}_$n]
      spare_place $block $inst $x $y
      incr added
      foreach mterm [$master getMTerms] {
        if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] ni {POWER GROUND}} {
          lappend inputs [$inst findITerm [$mterm getName]]
        }
      }
      # A flop stays free of dont_touch, which stops the tree builder even with its clock tied.
      if {![regexp $::env(SPARE_FLOPS) $master_name]} {
        lappend untouched $inst
      }
    }
  }

  # tie-low cells, each for a share of the cluster's inputs
  set ties [expr {([llength $inputs] + $tie_fanout - 1) / $tie_fanout}]
  for {set n 0} {$n < $ties} {incr n} {
    set tie [odb::dbInst_create $block $tie_master ${prefix}${cluster}_tielo_$n]
    spare_place $block $tie $x $y
    incr added
    set net [odb::dbNet_create $block ${prefix}${cluster}_tie_$n]
    foreach iterm [$tie getITerms] {
      if {[$iterm isOutputSignal]} {
        $iterm connect $net
      }
    }
    foreach iterm [lrange $inputs [expr {$n * $tie_fanout}] [expr {($n + 1) * $tie_fanout - 1}]] {
      $iterm connect $net
    }
    lappend untouched $tie
    $net setDoNotTouch 1
  }
  foreach inst $untouched {
    $inst setDoNotTouch 1
  }
  incr cluster
}
global_connect
puts "spares: $added cells in $cluster clusters"
