proc scan_setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc scan_center {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc scan_port_center {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan: no port $name"
  }
  foreach pin [$bterm getBPins] {
    return [scan_center [$pin getBBox]]
  }
  error "scan: port $name is not placed"
}

# clock port of a net, back through clock gates, buffers and inverters
proc scan_clock_of {net} {
  if {$net eq "NULL"} {
    return ""
  }
  set name [$net getName]
  if {[dict exists $::scan_clock_memo $name]} {
    return [dict get $::scan_clock_memo $name]
  }
  set clock ""
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set clock [$bterm getName]
    }
  }
  if {$clock eq ""} {
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set driver [$iterm getInst]
      set inputs {}
      foreach input [$driver getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          lappend inputs $input
        }
      }
      if {[string match ICG* [[$driver getMaster] getName]]} {
        set clock [scan_clock_of [[$driver findITerm CLK] getNet]]
      } elseif {[llength $inputs] == 1} {
        set clock [scan_clock_of [[lindex $inputs 0] getNet]]
      }
    }
  }
  dict set ::scan_clock_memo $name $clock
  return $clock
}

# scan flops as {inst x y clock}. global placement leaves some flops over macros, so these are
# taken at the nearest macro edge, where detailed placement will move them. macros are widened by
# 1 um so that a flop in the gap between two abutting macros is moved out as well.
proc scan_flops {block} {
  set ::scan_clock_memo {}
  set margin [$block getDbUnitsPerMicron]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend macros [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
        [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
    }
  }
  set core [$block getCoreArea]
  set core_left [$core xMin]
  set core_right [$core xMax]
  set core_bottom [$core yMin]
  set core_top [$core yMax]
  set flops {}
  set spares "[scan_setting SPARE_PREFIX spare_]*"
  foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]] || [string match $spares [$inst getName]]} continue
    lassign [scan_center [$inst getBBox]] x y
    set escapes {}
    foreach {dx dy} {-1 0 1 0 0 -1 0 1} {
      set ex $x
      set ey $y
      set moved 1
      while {$moved} {
        set moved 0
        foreach macro $macros {
          lassign $macro left bottom right top
          if {$ex <= $left || $ex >= $right || $ey <= $bottom || $ey >= $top} continue
          set ex [expr {$dx < 0 ? $left : $dx > 0 ? $right : $ex}]
          set ey [expr {$dy < 0 ? $bottom : $dy > 0 ? $top : $ey}]
          set moved 1
        }
      }
      if {$ex > $core_left && $ex < $core_right && $ey > $core_bottom && $ey < $core_top} {
        lappend escapes [list [expr {abs($ex - $x) + abs($ey - $y)}] $ex $ey]
      }
    }
    if {[llength $escapes]} {
      lassign [lindex [lsort -integer -index 0 $escapes] 0] -> x y
    }
    lappend flops [list $inst $x $y [scan_clock_of [[$inst findITerm CLK] getNet]]]
  }
  return $flops
}

# closed walk over the flops in placement order (spanning-tree coverage). tiles that hold flops
# are joined by a tree, each tile is split into four quarters and the walk goes round the tree, so
# consecutive quarters always touch.
proc scan_walk {flops quarter_size} {
  if {[llength $flops] == 0} {
    return {}
  }
  set x0 [tcl::mathfunc::min {*}[lmap flop $flops {lindex $flop 1}]]
  set y0 [tcl::mathfunc::min {*}[lmap flop $flops {lindex $flop 2}]]

  # flops by quarter tile, occupied tiles
  set by_quarter {}
  set occupied {}
  foreach flop $flops {
    lassign $flop inst x y
    set qx [expr {($x - $x0) / $quarter_size}]
    set qy [expr {($y - $y0) / $quarter_size}]
    dict lappend by_quarter "$qx $qy" $flop
    dict set occupied "[expr {$qx / 2}] [expr {$qy / 2}]" 1
  }
  set columns [expr {[tcl::mathfunc::max {*}[lmap key [dict keys $occupied] {lindex $key 0}]] + 1}]
  set rows [expr {[tcl::mathfunc::max {*}[lmap key [dict keys $occupied] {lindex $key 1}]] + 1}]

  # spanning tree; empty tiles are crossed only when no occupied tile is left in reach, so each
  # island of flops hangs on one bridge of the fewest empty tiles
  set root [lindex [lsort -dictionary [dict keys $occupied]] 0]
  set parent [dict create $root $root]
  set waiting {}
  set near [list $root]
  set far {}
  set near_next 0
  set far_next 0
  while {$near_next < [llength $near] || $far_next < [llength $far]} {
    if {$near_next < [llength $near]} {
      set here [lindex $near $near_next]
      incr near_next
    } else {
      set here [lindex $far $far_next]
      incr far_next
      if {[dict exists $parent $here]} continue
      dict set parent $here [dict get $waiting $here]
    }
    lassign $here cx cy
    foreach {dx dy} {1 0 0 1 -1 0 0 -1} {
      set nx [expr {$cx + $dx}]
      set ny [expr {$cy + $dy}]
      if {$nx < 0 || $ny < 0 || $nx >= $columns || $ny >= $rows} continue
      set next "$nx $ny"
      if {[dict exists $parent $next]} continue
      if {[dict exists $occupied $next] && [dict exists $occupied $here]} {
        dict set parent $next $here
        lappend near $next
      } elseif {![dict exists $waiting $next]} {
        dict set waiting $next $here
        lappend far $next
      }
    }
  }

  # keep occupied tiles and the empty ones that bridge them
  set kept [dict create $root 1]
  foreach here [dict keys $occupied] {
    while {![dict exists $kept $here]} {
      dict set kept $here 1
      set here [dict get $parent $here]
    }
  }

  # each kept tile is a ring of quarters (BL BR TR TL), and a tree edge joins two rings
  set successor {}
  foreach here [dict keys $kept] {
    lassign $here cx cy
    set left [expr {2 * $cx}]
    set right [expr {$left + 1}]
    set bottom [expr {2 * $cy}]
    set top [expr {$bottom + 1}]
    dict set successor "$left $bottom" "$right $bottom"
    dict set successor "$right $bottom" "$right $top"
    dict set successor "$right $top" "$left $top"
    dict set successor "$left $top" "$left $bottom"
  }
  foreach here [dict keys $kept] {
    if {$here eq $root} continue
    lassign $here cx cy
    lassign [dict get $parent $here] px py
    if {$cy == $py} {
      set west [expr {min($cx, $px)}]
      set east [expr {$west + 1}]
      dict set successor "[expr {2 * $west + 1}] [expr {2 * $cy}]" "[expr {2 * $east}] [expr {2 * $cy}]"
      dict set successor "[expr {2 * $east}] [expr {2 * $cy + 1}]" "[expr {2 * $west + 1}] [expr {2 * $cy + 1}]"
    } else {
      set south [expr {min($cy, $py)}]
      set north [expr {$south + 1}]
      dict set successor "[expr {2 * $cx + 1}] [expr {2 * $south + 1}]" "[expr {2 * $cx + 1}] [expr {2 * $north}]"
      dict set successor "[expr {2 * $cx}] [expr {2 * $north}]" "[expr {2 * $cx}] [expr {2 * $south + 1}]"
    }
  }

  # a corridor one tile wide is walked down one side and back up the other. an empty quarter of
  # an occupied tile takes the nearest flop of its fullest sibling, so that neither pass crosses
  # the corridor without a flop.
  foreach here [dict keys $occupied] {
    lassign $here cx cy
    set quarters [list "[expr {2 * $cx}] [expr {2 * $cy}]" "[expr {2 * $cx + 1}] [expr {2 * $cy}]" \
      "[expr {2 * $cx + 1}] [expr {2 * $cy + 1}]" "[expr {2 * $cx}] [expr {2 * $cy + 1}]"]
    foreach quarter $quarters {
      if {[dict exists $by_quarter $quarter]} continue
      set fullest ""
      set most 1
      foreach sibling $quarters {
        if {[dict exists $by_quarter $sibling] && [llength [dict get $by_quarter $sibling]] > $most} {
          set fullest $sibling
          set most [llength [dict get $by_quarter $sibling]]
        }
      }
      if {$fullest eq ""} continue
      lassign $quarter qx qy
      set qx [expr {$x0 + $qx * $quarter_size + $quarter_size / 2}]
      set qy [expr {$y0 + $qy * $quarter_size + $quarter_size / 2}]
      set nearest 0
      set nearest_distance inf
      set i 0
      foreach flop [dict get $by_quarter $fullest] {
        set distance [expr {abs([lindex $flop 1] - $qx) + abs([lindex $flop 2] - $qy)}]
        if {$distance < $nearest_distance} {
          set nearest $i
          set nearest_distance $distance
        }
        incr i
      }
      set donor [dict get $by_quarter $fullest]
      dict set by_quarter $quarter [list [lindex $donor $nearest]]
      dict set by_quarter $fullest [lreplace $donor $nearest $nearest]
    }
  }

  # walk the ring; flops inside a quarter go in the direction of travel
  set start "[expr {2 * [lindex $root 0]}] [expr {2 * [lindex $root 1]}]"
  set walk [list $start]
  set here [dict get $successor $start]
  while {$here ne $start} {
    lappend walk $here
    set here [dict get $successor $here]
  }
  if {[llength $walk] != 4 * [dict size $kept]} {
    error "scan: the walk covers [llength $walk] of [expr {4 * [dict size $kept]}] quarter tiles"
  }
  set ordered {}
  set count [llength $walk]
  for {set i 0} {$i < $count} {incr i} {
    set here [lindex $walk $i]
    if {![dict exists $by_quarter $here]} continue
    lassign [lindex $walk [expr {($i + $count - 1) % $count}]] ax ay
    lassign [lindex $walk [expr {($i + 1) % $count}]] bx by
    set dx [expr {$bx - $ax}]
    set dy [expr {$by - $ay}]
    set keyed {}
    foreach flop [dict get $by_quarter $here] {
      lappend keyed [list [expr {$dx * [lindex $flop 1] + $dy * [lindex $flop 2]}] $flop]
    }
    foreach pair [lsort -integer -index 0 $keyed] {
      lappend ordered [lindex $pair 1]
    }
  }
  return [scan_shorten $ordered]
}

# 2-opt on a closed walk, for runs small enough; a sparse run such as the aclk flops, scattered
# over the spine, leaves many bridges in the tile walk
proc scan_shorten {walk} {
  set count [llength $walk]
  if {$count < 4 || $count > 2000} {
    return $walk
  }
  set xs [lmap flop $walk {lindex $flop 1}]
  set ys [lmap flop $walk {lindex $flop 2}]
  for {set pass 0} {$pass < 50} {incr pass} {
    set improved 0
    for {set i 0} {$i < $count - 2} {incr i} {
      set ax [lindex $xs $i]
      set ay [lindex $ys $i]
      set bx [lindex $xs [expr {$i + 1}]]
      set by [lindex $ys [expr {$i + 1}]]
      set ab [expr {abs($ax - $bx) + abs($ay - $by)}]
      for {set j [expr {$i + 2}]} {$j < $count - ($i == 0)} {incr j} {
        set k [expr {($j + 1) % $count}]
        set cx [lindex $xs $j]
        set cy [lindex $ys $j]
        set dx [lindex $xs $k]
        set dy [lindex $ys $k]
        set gain [expr {$ab + abs($cx - $dx) + abs($cy - $dy) - abs($ax - $cx) - abs($ay - $cy) - abs($bx - $dx) - abs($by - $dy)}]
        if {$gain > 0} {
          set from [expr {$i + 1}]
          set walk [concat [lrange $walk 0 $i] [lreverse [lrange $walk $from $j]] [lrange $walk [expr {$j + 1}] end]]
          set xs [concat [lrange $xs 0 $i] [lreverse [lrange $xs $from $j]] [lrange $xs [expr {$j + 1}] end]]
          set ys [concat [lrange $ys 0 $i] [lreverse [lrange $ys $from $j]] [lrange $ys [expr {$j + 1}] end]]
          set bx $cx
          set by $cy
          set ab [expr {abs($ax - $bx) + abs($ay - $by)}]
          set improved 1
        }
      }
    }
    if {!$improved} break
  }
  return $walk
}

# open a closed walk at its longest hop
proc scan_open {walk} {
  set hops [scan_hops [concat [list [lindex $walk end]] $walk]]
  set longest 0
  set i 0
  foreach hop $hops {
    if {$hop > [lindex $hops $longest]} {
      set longest $i
    }
    incr i
  }
  concat [lrange $walk $longest end] [lrange $walk 0 [expr {$longest - 1}]]
}

proc scan_split {order parts} {
  set total [llength $order]
  set pieces {}
  for {set part 0} {$part < $parts} {incr part} {
    lappend pieces [lrange $order [expr {$part * $total / $parts}] [expr {($part + 1) * $total / $parts - 1}]]
  }
  return $pieces
}

# a synchronizer's first stage goes right in front of its second stage, so that it feeds only
# that flop and no segment can end on it.
proc scan_pair_synchronizers {order pattern} {
  foreach flop $order {
    set name [[lindex $flop 0] getName]
    if {![regexp -- $pattern $name]} continue
    set second "[string range $name 0 [expr {[string last stage1 $name] - 1}]]stage2"
    set order [lsearch -all -inline -not -exact $order $flop]
    set at -1
    set i 0
    foreach other $order {
      if {[string first $second [[lindex $other 0] getName]] == 0} {
        set at $i
        break
      }
      incr i
    }
    if {$at < 0} {
      error "scan: no second stage beside $name"
    }
    set order [linsert $order $at $flop]
  }
  return $order
}

proc scan_output_net {block inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

proc scan_connect {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
}

# nearest row site, left for detailed placement to legalize
proc scan_place_near {block inst x y} {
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

proc scan_lockup {block name clock_net data_net x y} {
  set master [[ord::get_db] findMaster [scan_setting SCAN_LOCKUP_CELL DLLx1_ASAP7_75t_R]]
  set latch [odb::dbInst_create $block $master $name]
  scan_connect $latch CLK $clock_net
  scan_connect $latch D $data_net
  scan_place_near $block $latch $x $y
  return $latch
}

proc scan_stitch {block order from_net} {
  set net $from_net
  foreach flop $order {
    set inst [lindex $flop 0]
    scan_connect $inst SI $net
    set net [scan_output_net $block $inst QN]
  }
  return $net
}

proc scan_hops {order} {
  set hops {}
  set previous {}
  foreach flop $order {
    if {$previous ne {}} {
      lappend hops [expr {abs([lindex $flop 1] - [lindex $previous 1]) + abs([lindex $flop 2] - [lindex $previous 2])}]
    }
    set previous $flop
  }
  return $hops
}

# constant driver of an output port, and its tie cell once that drives nothing
proc scan_free_port {block net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set driver [$iterm getInst]
    set inputs {}
    foreach input [$driver getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        lappend inputs [$input getNet]
      }
    }
    odb::dbInst_destroy $driver
    foreach input $inputs {
      set sinks 0
      set ties {}
      foreach other [$input getITerms] {
        if {[$other isOutputSignal] && [string match TIE* [[[$other getInst] getMaster] getName]]} {
          lappend ties [$other getInst]
        } else {
          incr sinks
        }
      }
      if {$sinks == 0 && [llength [$input getBTerms]] == 0} {
        foreach tie $ties {
          odb::dbInst_destroy $tie
        }
        odb::dbNet_destroy $input
      }
    }
  }
}

proc scan_um {dbu} {
  format %.2f [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# buffers left without a load, back to the port's own net
proc scan_drop_buffers {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set driver ""
    set sinks 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        incr sinks
      }
    }
    if {$sinks > 0 || $driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      return
    }
    set inputs {}
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    if {[llength $inputs] != 1} {
      return
    }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net [lindex $inputs 0]
  }
}
