# Spare-cell clusters for metal-only ECOs. A cluster goes into each square of SPARE_PITCH that holds free rows, at the row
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
set core [$block getCoreArea]
set row_height [[lindex [$block getRows] 0] getBBox]
set row_height [expr {[$row_height yMax] - [$row_height yMin]}]
foreach row [$block getRows] {
  set box [$row getBBox]
  # rows cut by macros come in segments, so every fourth row is counted by height
  if {(([$box yMin] - [$core yMin]) / $row_height) % 4 != 3} {
    continue
  }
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

# Each spare goes to the free sites nearest its cluster's point and is fixed there, so that no
# later legalization can carry a cluster away. Taps, macros and hard blockages are taken as
# occupied, and other placed cells are left for detailed placement to move.
set rows_at {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend rows_at [$box yMin] [list [$box xMin] [$box xMax] [$row getSpacing] [$row getOrient]]
}
set row_ys [lsort -integer [dict keys $rows_at]]
set occupied {}
foreach obstacle $obstacles {
  foreach y $row_ys {
    if {$y + $row_height > [$obstacle yMin] && $y < [$obstacle yMax]} {
      dict lappend occupied $y [list [$obstacle xMin] [$obstacle xMax]]
    }
  }
}
foreach inst [$block getInsts] {
  if {[$inst isFixed] && ![[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_height} {
      dict lappend occupied $y [list [$box xMin] [$box xMax]]
    }
  }
}

proc spare_place {block inst x y} {
  upvar rows_at rows_at row_ys row_ys occupied occupied
  set width [[$inst getMaster] getWidth]
  set best {}
  set best_cost inf

  # rows outward from the nearest one
  set below [expr {[lsearch -integer -sorted -bisect $row_ys $y]}]
  set above [expr {$below + 1}]
  while {1} {
    set down [expr {$below >= 0 ? abs([lindex $row_ys $below] - $y) : inf}]
    set up [expr {$above < [llength $row_ys] ? abs([lindex $row_ys $above] - $y) : inf}]
    if {min($down, $up) >= $best_cost} break
    if {$down <= $up} {
      set row_y [lindex $row_ys $below]
      incr below -1
    } else {
      set row_y [lindex $row_ys $above]
      incr above
    }
    set spans [expr {[dict exists $occupied $row_y] ? [lsort -integer -index 0 [dict get $occupied $row_y]] : {}}]
    foreach segment [dict get $rows_at $row_y] {
      lassign $segment left right site orient
      set start $left
      foreach span [concat $spans [list [list $right $right]]] {
        lassign $span span_left span_right
        set gap_left $start
        set gap_right [expr {min($span_left, $right)}]
        set start [expr {max($start, $span_right)}]
        if {$gap_right - $gap_left < $width} continue
        set column [expr {round(double($x - $width / 2 - $left) / $site)}]
        set position [expr {max($left + $column * $site, $left + int(ceil(double($gap_left - $left) / $site)) * $site)}]
        set position [expr {min($position, $left + int(floor(double($gap_right - $width - $left) / $site)) * $site)}]
        if {$position < $gap_left} continue
        # a gap of one site can take no cell
        if {$position - $gap_left == $site} {
          incr position -$site
        } elseif {$gap_right - $position - $width == $site} {
          incr position $site
        }
        if {$position - $gap_left == $site || $gap_right - $position - $width == $site} continue
        set cost [expr {abs($position + $width / 2 - $x) + abs($row_y - $y)}]
        if {$cost < $best_cost} {
          set best [list $position $row_y $orient]
          set best_cost $cost
        }
      }
    }
  }
  if {$best eq {}} {
    error "spares: no free site for [$inst getName]"
  }
  lassign $best position row_y orient
  $inst setOrient $orient
  $inst setLocation $position $row_y
  $inst setPlacementStatus FIRM
  dict lappend occupied $row_y [list $position [expr {$position + $width}]]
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
